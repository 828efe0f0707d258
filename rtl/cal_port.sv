// ----------------------------------------------------------------------
// cal_port.sv
// Calibration memory access for lanes, SPI and MBIST
// ----------------------------------------------------------------------

module cal_port (
    input  logic        clock,
    input  logic        rst_n,
    input  logic        access_allow,
    input  logic        bist_allow,

    input  logic        mbist_busy,

    input  logic        lane_read,
    input  logic [8:0]  lane_pair,
    output logic [63:0] lane_word,

    input  logic        cal_request,
    input  logic        cal_write,
    input  logic [9:0]  cal_pixel,
    input  logic [31:0] cal_write_data,
    output logic        cal_done,
    output logic        cal_refused,
    output logic [31:0] cal_read_data,
    output logic        cal_pending,

    input  logic        bist_enable,
    input  logic        bist_memory_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [8:0]  bist_address,
    input  logic        bist_data,
    input  logic        bist_check,
    input  logic        bist_expect,
    input  logic        bist_clear,
    output logic        bist_fail,

    output logic        clock_due
);

    // ------------------------------------------------------------------
    // Held requests
    // ------------------------------------------------------------------

    logic        write_pending;
    logic [9:0]  write_pixel;
    logic [31:0] write_data;

    logic        read_pending;
    logic [9:0]  read_pixel;

    logic        write_landed;
    logic        read_served;

    logic        write_accept;
    logic        write_refuse;
    logic        read_accept;
    logic        read_from_pending;

    assign write_accept      = cal_request && cal_write && !write_pending;
    assign write_refuse      = cal_request && cal_write && write_pending;
    assign read_from_pending = write_pending && (write_pixel == cal_pixel);
    assign read_accept       = cal_request && !cal_write && !read_from_pending;

    assign cal_pending = write_pending;

    always_ff @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else if (write_accept || write_landed) begin
            write_pending <= write_accept;
        end
    end

    always_ff @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
            write_pixel <= '0;
            write_data  <= '0;
        end else if (write_accept) begin
            write_pixel <= cal_pixel;
            write_data  <= cal_write_data;
        end
    end

    always_ff @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else if (read_accept || read_served) begin
            read_pending <= read_accept;
        end
    end

    always_ff @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
            read_pixel <= '0;
        end else if (read_accept) begin
            read_pixel <= cal_pixel;
        end
    end

    // ------------------------------------------------------------------
    // Access selection
    // ------------------------------------------------------------------

    logic        memory_enable;
    logic        write_enable;
    logic        read_enable;
    logic [8:0]  address;
    logic [63:0] bit_mask;

    logic memory_due;

    logic write_hits_lane;
    logic read_hits_lane;
    logic read_hits_write;

    assign write_hits_lane = write_pending && (write_pixel[9:1] == lane_pair);
    assign read_hits_lane  = read_pending && (read_pixel[9:1] == lane_pair);
    assign read_hits_write = read_pending && (read_pixel[9:1] == write_pixel[9:1]);

    // A lane read takes the macro first. A pending write or read of the
    // same word rides along with it, otherwise it waits for a free cycle.
    always_comb begin
        write_enable = 1'b0;
        read_enable  = 1'b0;
        address      = lane_pair;
        write_landed = 1'b0;
        read_served  = 1'b0;

        // While access_allow is low no access is made and none is
        // counted as made, so a pending write or read waits for the reset
        // to end.
        if (mbist_busy || !access_allow) begin
        end else if (lane_read) begin
            read_enable  = 1'b1;
            write_enable = write_hits_lane;
            write_landed = write_hits_lane;
            read_served  = read_hits_lane;
        end else if (write_pending) begin
            address      = write_pixel[9:1];
            write_enable = 1'b1;
            read_enable  = read_hits_write;
            write_landed = 1'b1;
            read_served  = read_hits_write;
        end else if (read_pending) begin
            address      = read_pixel[9:1];
            read_enable  = 1'b1;
            read_served  = 1'b1;
        end

        memory_enable = write_enable || read_enable;
    end

    assign bit_mask = write_pixel[0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

    sram_cal u_sram_cal (
        .clock              (clock),
        .rst_n              (rst_n),
        .access_allow       (access_allow),
        .bist_allow         (bist_allow),
        .memory_enable      (memory_enable),
        .write_enable       (write_enable),
        .read_enable        (read_enable),
        .address            (address),
        .write_data         ({write_data, write_data}),
        .bit_mask           (bit_mask),
        .read_data          (lane_word),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address),
        .bist_data          (bist_data),
        .clock_due          (memory_due)
    );

    // ------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------

    // A read served in cycle t is in the macro read register from cycle
    // t + 2, so its answer waits one more stage.
    logic write_done;
    logic refuse_done;
    logic pending_done;
    logic memory_wait;
    logic memory_done;
    logic memory_half;

    always_ff @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
            write_done   <= 1'b0;
            refuse_done  <= 1'b0;
            pending_done <= 1'b0;
            memory_wait  <= 1'b0;
            memory_done  <= 1'b0;
        end else begin
            write_done   <= write_accept;
            refuse_done  <= write_refuse;
            pending_done <= cal_request && !cal_write && read_from_pending;
            memory_wait  <= read_served;
            memory_done  <= memory_wait;
        end
    end

    always_ff @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
            memory_half <= 1'b0;
        end else if (read_served) begin
            memory_half <= read_pixel[0];
        end
    end

    assign cal_done    = write_done || refuse_done || pending_done || memory_done;
    assign cal_refused = refuse_done;

    always_comb begin
        if (pending_done) begin
            cal_read_data = write_data;
        end else if (memory_half) begin
            cal_read_data = lane_word[63:32];
        end else begin
            cal_read_data = lane_word[31:0];
        end
    end

    // ------------------------------------------------------------------
    // Self-test compare
    // ------------------------------------------------------------------

    always_ff @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (bist_check && (lane_word != {64{bist_expect}})) begin
            bist_fail <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Front clock demand
    // ------------------------------------------------------------------

    assign clock_due = cal_request
                    || write_pending
                    || read_pending
                    || write_done
                    || refuse_done
                    || pending_done
                    || memory_wait
                    || memory_done
                    || memory_due
                    || bist_clear
                    || bist_check;

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    always @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            assert (!(mbist_busy && memory_enable));
            assert (!(cal_request && read_pending));
        end
    end

endmodule
