// ----------------------------------------------------------------------
// pix_rx.sv
// Pixel input capture and frame counters
// ----------------------------------------------------------------------

module pix_rx (
    input  logic        pclk,
    input  logic        front_clock,
    input  logic        dp_rst_n,

    input  logic        pix_valid,
    input  logic        pix_sof,
    input  logic [13:0] pix_a,
    input  logic [13:0] pix_b,

    input  logic        enable,
    input  logic        mbist_busy,
    input  logic [13:0] raw_floor,

    output logic        lane_read,
    output logic [8:0]  lane_pair,

    output logic        pair_valid,
    output logic        pair_empty,
    output logic [8:0]  pair_index,
    output logic [13:0] pair_even,
    output logic [13:0] pair_odd,

    output logic [31:0] frame_count,
    output logic [15:0] short_frames,
    output logic [15:0] long_frames,
    output logic        in_frame,

    output logic        clock_due
);

    // ------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------

    // Kept free of logic and of a clock gate so that the pads are
    // captured at pin timing.
    logic        input_valid;
    logic        input_sof;
    logic [13:0] input_even;
    logic [13:0] input_odd;

    always_ff @(posedge pclk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            input_valid <= 1'b0;
            input_sof   <= 1'b0;
            input_even  <= '0;
            input_odd   <= '0;
        end else begin
            input_valid <= pix_valid;
            input_sof   <= pix_sof;
            input_even  <= pix_a;
            input_odd   <= pix_b;
        end
    end

    // ------------------------------------------------------------------
    // Frame tracking
    // ------------------------------------------------------------------

    typedef enum logic [1:0] {
        FRAME_IDLE   = 2'd0,
        FRAME_ACTIVE = 2'd1,
        FRAME_FULL   = 2'd2
    } frame_state_t;

    frame_state_t frame_state;
    frame_state_t frame_state_next;
    logic [8:0]   next_pair;

    logic pair_taken;
    logic last_pair;
    logic frame_cut;
    logic frame_long;

    assign in_frame = (frame_state == FRAME_ACTIVE);

    // Pair decision
    always_comb begin
        pair_taken       = 1'b0;
        frame_cut        = 1'b0;
        frame_long       = 1'b0;
        frame_state_next = frame_state;

        if (mbist_busy) begin
            frame_state_next = FRAME_IDLE;
        end else if (input_valid && input_sof) begin
            frame_cut  = (frame_state == FRAME_ACTIVE);
            pair_taken = enable;
            if (enable) begin
                frame_state_next = FRAME_ACTIVE;
            end else begin
                frame_state_next = FRAME_IDLE;
            end
        end else if (input_valid) begin
            case (frame_state)
                FRAME_ACTIVE: begin
                    pair_taken = 1'b1;
                end
                FRAME_FULL: begin
                    frame_long       = 1'b1;
                    frame_state_next = FRAME_IDLE;
                end
                default: begin
                end
            endcase
        end

        last_pair = pair_taken && (lane_pair == 9'd511);
        if (last_pair) begin
            frame_state_next = FRAME_FULL;
        end
    end

    // A pair whose two raw heights both lie below the floor is not read
    // from the calibration macro and reaches the lanes as an empty pair.
    logic input_empty;

    assign input_empty = (input_even < raw_floor) && (input_odd < raw_floor);

    assign lane_read = pair_taken && !input_empty;
    assign lane_pair = input_sof ? 9'd0 : next_pair;

    always_ff @(posedge front_clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            frame_state <= FRAME_IDLE;
        end else if (frame_state_next != frame_state) begin
            frame_state <= frame_state_next;
        end
    end

    always_ff @(posedge front_clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            next_pair <= '0;
        end else if (pair_taken) begin
            next_pair <= lane_pair + 9'd1;
        end
    end

    // ------------------------------------------------------------------
    // Frame counters
    // ------------------------------------------------------------------

    always_ff @(posedge front_clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            frame_count <= '0;
        end else if (last_pair) begin
            frame_count <= frame_count + 32'd1;
        end
    end

    always_ff @(posedge front_clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            short_frames <= '0;
        end else if (frame_cut && (short_frames != 16'hFFFF)) begin
            short_frames <= short_frames + 16'd1;
        end
    end

    always_ff @(posedge front_clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            long_frames <= '0;
        end else if (frame_long && (long_frames != 16'hFFFF)) begin
            long_frames <= long_frames + 16'd1;
        end
    end

    // ------------------------------------------------------------------
    // Delay to the calibration read data
    // ------------------------------------------------------------------

    // The calibration word addressed from the input register is held
    // in the macro read register two edges later, so the pair waits two
    // stages to meet it.
    logic        read_valid;
    logic        read_empty;
    logic [8:0]  read_index;
    logic [13:0] read_even;
    logic [13:0] read_odd;

    always_ff @(posedge front_clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= pair_taken;
        end
    end

    always_ff @(posedge front_clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            read_empty <= 1'b0;
            read_index <= '0;
        end else if (pair_taken) begin
            read_empty <= input_empty;
            read_index <= lane_pair;
        end
    end

    always_ff @(posedge front_clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            read_even <= '0;
            read_odd  <= '0;
        end else if (lane_read) begin
            read_even <= input_even;
            read_odd  <= input_odd;
        end
    end

    always_ff @(posedge front_clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= read_valid;
        end
    end

    always_ff @(posedge front_clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            pair_empty <= 1'b0;
            pair_index <= '0;
        end else if (read_valid) begin
            pair_empty <= read_empty;
            pair_index <= read_index;
        end
    end

    always_ff @(posedge front_clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            pair_even <= '0;
            pair_odd  <= '0;
        end else if (read_valid && !read_empty) begin
            pair_even <= read_even;
            pair_odd  <= read_odd;
        end
    end

    // ------------------------------------------------------------------
    // Front clock demand
    // ------------------------------------------------------------------

    // High in every cycle in which a register on front_clock changes at
    // the next edge
    assign clock_due = pair_taken
                    || read_valid
                    || pair_valid
                    || frame_cut
                    || frame_long
                    || (frame_state_next != frame_state);

endmodule
