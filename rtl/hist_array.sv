// ----------------------------------------------------------------------
// hist_array.sv
// Eight histogram banks with their update queues
// ----------------------------------------------------------------------

module hist_array #(
    parameter int QUEUE_DEPTH = 8
) (
    input  logic             pclk,
    input  logic [7:0]       bank_clock,
    input  logic             rst_n,
    input  logic             dp_rst_n,
    input  logic             access_allow,
    input  logic             bist_allow,

    input  logic             update_valid,
    input  logic [2:0]       update_bank,
    input  logic [9:0]       update_word,
    input  logic [1:0]       update_lane,

    input  logic             hist_request,
    input  logic [9:0]       hist_pixel,
    input  logic [4:0]       hist_bin,
    output logic             hist_done,
    output logic [15:0]      hist_count,

    input  logic             dump_request,
    input  logic [9:0]       dump_pixel,
    input  logic [2:0]       dump_group,
    output logic             dump_done,
    output logic [63:0]      dump_data,

    input  logic             clear_start,
    output logic             clear_busy,

    output logic [7:0][15:0] drop_count,

    input  logic             mbist_busy,
    input  logic [7:0]       bist_enable,
    input  logic [7:0]       bist_memory_enable,
    input  logic             bist_write,
    input  logic             bist_read,
    input  logic [9:0]       bist_address,
    input  logic             bist_data,
    input  logic [7:0]       bist_check,
    input  logic             bist_expect,
    input  logic             bist_clear,
    output logic [7:0]       bist_fail,

    output logic [7:0]       bank_due,
    output logic [7:0]       slot_pending
);

    // ------------------------------------------------------------------
    // Per-bank signals
    // ------------------------------------------------------------------

    logic [7:0]       queue_push;
    logic [7:0]       queue_valid;
    logic [7:0]       queue_pop;
    logic [7:0][9:0]  queue_word;
    logic [7:0][1:0]  queue_lane;

    logic [7:0]       spi_read_valid;
    logic [7:0]       spi_read_accept;
    logic [7:0]       spi_read_done;
    logic [7:0]       dump_read_valid;
    logic [7:0]       dump_read_accept;
    logic [7:0]       dump_read_done;

    logic [7:0][63:0] read_data;
    logic [7:0][15:0] read_count;
    logic [7:0]       clear_active;
    logic [7:0]       queue_due;
    logic [7:0]       engine_due;

    // ------------------------------------------------------------------
    // SPI read slot
    // ------------------------------------------------------------------

    // The read slots and the clear pacing are shared by all banks, so
    // they stay on pclk and only the banks sit behind their group gates.
    // The request is offered to its bank in the cycle it arrives, which
    // keeps the read within four cycles. It is held only while the bank
    // is writing.
    logic       spi_waiting;
    logic [2:0] spi_request_bank;
    logic [9:0] spi_request_word;
    logic [2:0] spi_bank;
    logic [9:0] spi_word;
    logic [1:0] spi_lane;
    logic [2:0] spi_offer_bank;
    logic [9:0] spi_offer_word;
    logic [1:0] spi_offer_lane;
    logic       spi_offered;

    assign spi_request_bank = hist_pixel[3:1] ^ hist_pixel[7:5];
    assign spi_request_word = {hist_pixel[9:5], hist_pixel[4], hist_pixel[0], hist_bin[4:2]};

    always_ff @(posedge pclk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            spi_bank <= 3'd0;
            spi_word <= 10'd0;
            spi_lane <= 2'd0;
        end else if (hist_request) begin
            spi_bank <= spi_request_bank;
            spi_word <= spi_request_word;
            spi_lane <= hist_bin[1:0];
        end
    end

    assign spi_offered    = hist_request || spi_waiting;
    assign spi_offer_bank = spi_waiting ? spi_bank : spi_request_bank;
    assign spi_offer_word = spi_waiting ? spi_word : spi_request_word;
    assign spi_offer_lane = spi_waiting ? spi_lane : hist_bin[1:0];

    always_ff @(posedge pclk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            spi_waiting <= 1'b0;
        end else if (spi_offered) begin
            spi_waiting <= (spi_read_accept == 8'd0);
        end
    end

    assign hist_done  = (spi_read_done != 8'd0);
    assign hist_count = read_count[spi_bank];

    // ------------------------------------------------------------------
    // Dump read slot
    // ------------------------------------------------------------------

    // Two entries cover the two requests that out_stream may have open.
    // Both are for one pixel and so for one bank, which returns them in
    // order.
    logic [1:0]      dump_waiting;
    logic [1:0][2:0] dump_held_bank;
    logic [1:0][9:0] dump_held_word;
    logic [2:0]      dump_request_bank;
    logic [9:0]      dump_request_word;
    logic [2:0]      dump_offer_bank;
    logic [9:0]      dump_offer_word;
    logic            dump_offered;
    logic            dump_accepted;
    logic [2:0]      dump_bank;

    assign dump_request_bank = dump_pixel[3:1] ^ dump_pixel[7:5];
    assign dump_request_word = {dump_pixel[9:5], dump_pixel[4], dump_pixel[0], dump_group};

    assign dump_offered    = dump_request || (dump_waiting != 2'd0);
    assign dump_offer_bank = (dump_waiting != 2'd0) ? dump_held_bank[0] : dump_request_bank;
    assign dump_offer_word = (dump_waiting != 2'd0) ? dump_held_word[0] : dump_request_word;
    assign dump_accepted   = (dump_read_accept != 8'd0);

    always_ff @(posedge pclk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            dump_waiting   <= 2'd0;
            dump_held_bank <= '0;
            dump_held_word <= '0;
        end else begin
            case (dump_waiting)
                2'd0: begin
                    if (dump_request && !dump_accepted) begin
                        dump_held_bank[0] <= dump_request_bank;
                        dump_held_word[0] <= dump_request_word;
                        dump_waiting      <= 2'd1;
                    end
                end
                2'd1: begin
                    if (dump_accepted && dump_request) begin
                        dump_held_bank[0] <= dump_request_bank;
                        dump_held_word[0] <= dump_request_word;
                    end else if (dump_accepted) begin
                        dump_waiting      <= 2'd0;
                    end else if (dump_request) begin
                        dump_held_bank[1] <= dump_request_bank;
                        dump_held_word[1] <= dump_request_word;
                        dump_waiting      <= 2'd2;
                    end
                end
                default: begin
                    if (dump_accepted) begin
                        dump_held_bank[0] <= dump_held_bank[1];
                        dump_held_word[0] <= dump_held_word[1];
                        dump_waiting      <= 2'd1;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge pclk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            dump_bank <= 3'd0;
        end else if (dump_request) begin
            dump_bank <= dump_request_bank;
        end
    end

    assign dump_done = (dump_read_done != 8'd0);
    assign dump_data = read_data[dump_bank];

    // ------------------------------------------------------------------
    // Clear pacing
    // ------------------------------------------------------------------

    logic [2:0] clear_phase;
    logic       clear_tick;
    logic       clear_begin;

    assign clear_busy  = (clear_active != 8'd0);
    assign clear_begin = clear_start && !clear_busy;
    assign clear_tick  = clear_busy && (clear_phase == 3'd7);

    always_ff @(posedge pclk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            clear_phase <= 3'd0;
        end else if (clear_begin || clear_busy) begin
            clear_phase <= clear_begin ? 3'd0 : clear_phase + 3'd1;
        end
    end

    // ------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------

    for (genvar n = 0; n < 8; n++) begin : bank_slice

        assign queue_push[n]      = update_valid && (update_bank == 3'(n));
        assign spi_read_valid[n]  = spi_offered && (spi_offer_bank == 3'(n));
        assign dump_read_valid[n] = dump_offered && (dump_offer_bank == 3'(n));

        hist_queue #(
            .QUEUE_DEPTH (QUEUE_DEPTH)
        ) u_queue (
            .clock      (bank_clock[n]),
            .dp_rst_n   (dp_rst_n),
            .push       (queue_push[n]),
            .push_word  (update_word),
            .push_lane  (update_lane),
            .pop        (queue_pop[n]),
            .head_valid (queue_valid[n]),
            .head_word  (queue_word[n]),
            .head_lane  (queue_lane[n]),
            .drop_count (drop_count[n]),
            .clock_due  (queue_due[n])
        );

        hist_bank u_bank_engine (
            .clock              (bank_clock[n]),
            .rst_n              (rst_n),
            .dp_rst_n           (dp_rst_n),
            .access_allow       (access_allow),
            .bist_allow         (bist_allow),
            .queue_valid        (queue_valid[n]),
            .queue_word         (queue_word[n]),
            .queue_lane         (queue_lane[n]),
            .queue_pop          (queue_pop[n]),
            .spi_read_valid     (spi_read_valid[n]),
            .spi_read_word      (spi_offer_word),
            .spi_read_lane      (spi_offer_lane),
            .spi_read_accept    (spi_read_accept[n]),
            .spi_read_done      (spi_read_done[n]),
            .dump_read_valid    (dump_read_valid[n]),
            .dump_read_word     (dump_offer_word),
            .dump_read_accept   (dump_read_accept[n]),
            .dump_read_done     (dump_read_done[n]),
            .read_data          (read_data[n]),
            .read_count         (read_count[n]),
            .clear_start        (clear_begin),
            .clear_tick         (clear_tick),
            .clear_active       (clear_active[n]),
            .mbist_busy         (mbist_busy),
            .bist_enable        (bist_enable[n]),
            .bist_memory_enable (bist_memory_enable[n]),
            .bist_write         (bist_write),
            .bist_read          (bist_read),
            .bist_address       (bist_address),
            .bist_data          (bist_data),
            .bist_check         (bist_check[n]),
            .bist_expect        (bist_expect),
            .bist_clear         (bist_clear),
            .bist_fail          (bist_fail[n]),
            .clock_due          (engine_due[n])
        );

        // A read slot offered to bank n in this cycle, or held for it,
        // may be taken in the next.
        assign slot_pending[n] = spi_read_valid[n]
                              || dump_read_valid[n]
                              || (dump_request && (dump_request_bank == 3'(n)))
                              || ((dump_waiting == 2'd2) && (dump_held_bank[1] == 3'(n)));

        assign bank_due[n] = queue_due[n] || engine_due[n];

    end

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    always @(posedge pclk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
        end else begin
            assert (!(dump_request && (dump_waiting == 2'd2)));
            assert (!(hist_request && spi_waiting));
        end
    end

endmodule
