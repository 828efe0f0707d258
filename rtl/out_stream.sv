// ----------------------------------------------------------------------
// out_stream.sv
// List FIFO, dump sequencer and output registers
// ----------------------------------------------------------------------

module out_stream #(
    parameter int LIST_DEPTH = 8
) (
    input  logic        clock,
    input  logic        rst_n,
    input  logic        dp_rst_n,
    input  logic        access_allow,

    input  logic        list_enable,
    input  logic        event_valid,
    input  logic [25:0] event_record,
    output logic [31:0] list_drops,

    input  logic        dump_start,
    output logic        dump_busy,

    output logic        dump_request,
    output logic        dump_request_next,
    output logic [9:0]  dump_pixel,
    output logic [2:0]  dump_group,
    input  logic        dump_done,
    input  logic [63:0] dump_data,

    output logic        out_valid,
    output logic [25:0] out_data,

    output logic        clock_due
);

    // ------------------------------------------------------------------
    // Dump state
    // ------------------------------------------------------------------

    typedef enum logic [1:0] {
        DUMP_IDLE  = 2'd0,
        DUMP_DRAIN = 2'd1,
        DUMP_RUN   = 2'd2,
        DUMP_LAST  = 2'd3
    } dump_state_t;

    localparam logic [25:0] DUMP_HEADER = {10'h3FF, 15'h0000, 1'b1};

    dump_state_t dump_state;
    logic        list_flowing;

    assign list_flowing = (dump_state == DUMP_IDLE) || (dump_state == DUMP_DRAIN);
    assign dump_busy    = (dump_state != DUMP_IDLE);

    // ------------------------------------------------------------------
    // List FIFO
    // ------------------------------------------------------------------

    localparam logic [3:0] LIST_LAST = 4'(LIST_DEPTH - 1);
    localparam logic [4:0] LIST_FULL = 5'(LIST_DEPTH);

    logic [25:0] list_entry [LIST_DEPTH];
    logic [3:0]  list_write_pointer;
    logic [3:0]  list_read_pointer;
    logic [4:0]  list_fill;
    logic        list_offered;
    logic        list_push;
    logic        list_pop;
    logic [25:0] list_head;

    assign list_offered = event_valid && list_enable;
    assign list_push    = list_offered && (list_fill != LIST_FULL);
    assign list_pop     = list_flowing && (list_fill != 5'd0);

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            list_write_pointer <= 4'd0;
        end else if (list_push) begin
            list_write_pointer <= (list_write_pointer == LIST_LAST) ? 4'd0 : list_write_pointer + 4'd1;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            list_read_pointer <= 4'd0;
        end else if (list_pop) begin
            list_read_pointer <= (list_read_pointer == LIST_LAST) ? 4'd0 : list_read_pointer + 4'd1;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            list_fill <= 5'd0;
        end else if (list_push != list_pop) begin
            list_fill <= list_push ? list_fill + 5'd1 : list_fill - 5'd1;
        end
    end

    for (genvar i = 0; i < LIST_DEPTH; i++) begin : list_slot
        always_ff @(posedge clock or negedge dp_rst_n) begin
            if (!dp_rst_n) begin
                list_entry[i] <= 26'd0;
            end else if (list_push && (list_write_pointer == 4'(i))) begin
                list_entry[i] <= event_record;
            end
        end
    end

    always_comb begin
        list_head = 26'd0;
        for (int i = 0; i < LIST_DEPTH; i++) begin
            list_head = list_head | (list_entry[i] & {26{list_read_pointer == 4'(i)}});
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            list_drops <= 32'd0;
        end else if (list_offered && (list_fill == LIST_FULL) && (list_drops != 32'hFFFF_FFFF)) begin
            list_drops <= list_drops + 32'd1;
        end
    end

    // ------------------------------------------------------------------
    // Dump requests
    // ------------------------------------------------------------------

    // request_index counts words of 4 counts as {pixel, group}, with a
    // top bit that marks the end. A request for a new pixel waits until
    // the previous pixel has returned, since another bank could answer
    // ahead of it.
    logic [13:0] request_index;
    logic [1:0]  outstanding;
    logic [1:0]  buffer_fill;
    logic        request_issue;

    assign request_issue = (dump_state == DUMP_RUN)
                        && !request_index[13]
                        && !dump_request
                        && ({1'b0, outstanding} + {1'b0, buffer_fill} < 3'd2)
                        && ((request_index[2:0] != 3'd0) || (outstanding == 2'd0));

    assign dump_request_next = request_issue;

    assign dump_pixel = request_index[12:3];
    assign dump_group = request_index[2:0];

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            dump_request <= 1'b0;
        end else if (request_issue || dump_request) begin
            dump_request <= request_issue;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            request_index <= 14'd0;
        end else if (dump_state == DUMP_IDLE) begin
            if (request_index != 14'd0) begin
                request_index <= 14'd0;
            end
        end else if (dump_request) begin
            request_index <= request_index + 14'd1;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            outstanding <= 2'd0;
        end else if (request_issue != dump_done) begin
            outstanding <= request_issue ? outstanding + 2'd1 : outstanding - 2'd1;
        end
    end

    // ------------------------------------------------------------------
    // Dump buffer
    // ------------------------------------------------------------------

    logic [63:0] buffer_entry [2];
    logic        buffer_write_pointer;
    logic        buffer_read_pointer;
    logic [14:0] word_index;
    logic        word_send;
    logic        word_release;
    logic [15:0] word_count;

    assign word_send    = (dump_state == DUMP_RUN) && (buffer_fill != 2'd0);
    assign word_release = word_send && (word_index[1:0] == 2'd3);
    assign word_count   = buffer_entry[buffer_read_pointer][16 * word_index[1:0] +: 16];

    for (genvar i = 0; i < 2; i++) begin : buffer_slot
        always_ff @(posedge clock or negedge dp_rst_n) begin
            if (!dp_rst_n) begin
                buffer_entry[i] <= 64'd0;
            end else if (dump_done && (buffer_write_pointer == 1'(i))) begin
                buffer_entry[i] <= dump_data;
            end
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            buffer_write_pointer <= 1'b0;
        end else if (dump_done) begin
            buffer_write_pointer <= !buffer_write_pointer;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            buffer_read_pointer <= 1'b0;
        end else if (word_release) begin
            buffer_read_pointer <= !buffer_read_pointer;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            buffer_fill <= 2'd0;
        end else if (dump_done != word_release) begin
            buffer_fill <= dump_done ? buffer_fill + 2'd1 : buffer_fill - 2'd1;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            word_index <= 15'd0;
        end else if (word_send) begin
            word_index <= word_index + 15'd1;
        end
    end

    // ------------------------------------------------------------------
    // Dump sequencer
    // ------------------------------------------------------------------

    logic header_send;
    logic last_send;

    assign header_send = (dump_state == DUMP_DRAIN) && (list_fill == 5'd0);
    assign last_send   = word_send && (word_index == 15'h7FFF);

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            dump_state <= DUMP_IDLE;
        end else begin
            case (dump_state)
                DUMP_IDLE: begin
                    if (dump_start) begin
                        dump_state <= DUMP_DRAIN;
                    end
                end
                DUMP_DRAIN: begin
                    if (header_send) begin
                        dump_state <= DUMP_RUN;
                    end
                end
                DUMP_RUN: begin
                    if (last_send) begin
                        dump_state <= DUMP_LAST;
                    end
                end
                default: begin
                    dump_state <= DUMP_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------

    // These are the last flops before the east pads, with nothing
    // between them and the pads.
    logic        send;
    logic [25:0] send_data;

    assign send = list_pop || header_send || word_send;

    always_comb begin
        if (header_send) begin
            send_data = DUMP_HEADER;
        end else if (word_send) begin
            send_data = {word_index[14:5], word_count};
        end else begin
            send_data = list_head;
        end
    end

    // The output registers take nothing while access_allow is low, and
    // their clear comes one edge after the chip reset's. Both resets then
    // take out_valid low at an edge, and no clear reaches the bus while the
    // FPGA may still take a word.
    logic send_allowed;

    assign send_allowed = send && access_allow;

    always_ff @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (send_allowed || out_valid) begin
            out_valid <= send_allowed;
        end
    end

    always_ff @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= 26'd0;
        end else if (send_allowed) begin
            out_data <= send_data;
        end
    end

    // ------------------------------------------------------------------
    // Output clock demand
    // ------------------------------------------------------------------

    // out_valid asks for the edge that takes a record down again.
    assign clock_due = list_offered
                    || (list_fill != 5'd0)
                    || dump_start
                    || dump_busy
                    || dump_done
                    || (request_index != 14'd0)
                    || out_valid;

endmodule
