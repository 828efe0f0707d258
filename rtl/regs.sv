// ----------------------------------------------------------------------
// regs.sv
// Register file and SPI request routing
// ----------------------------------------------------------------------

module regs (
    input  wire              pclk,
    input  wire              rst_n,

    input  wire              request_valid,
    input  wire              request_write,
    input  wire  [1:0]       request_space,
    input  wire              request_reserved,
    input  wire  [15:0]      request_address,
    input  wire  [31:0]      request_data,
    output wire              response_valid,
    output logic [31:0]      response_data,
    output logic             error_flag,

    output logic             enable,
    output logic             list_enable,
    output logic [14:0]      bin_base,
    output logic [3:0]       bin_shift,
    output logic [13:0]      raw_floor,
    output logic             soft_reset,
    output logic             dump_start,
    output logic             clear_start,
    output logic             mbist_start,
    output wire              dump_start_next,
    output wire              clear_start_next,
    input  wire              dp_reset_active,
    input  wire              dump_busy,
    input  wire              clear_busy,
    input  wire              mbist_busy,
    input  wire              mbist_done,
    input  wire              mbist_fail,
    input  wire  [8:0]       mbist_result,

    input  wire  [31:0]      frame_count,
    input  wire  [15:0]      short_frames,
    input  wire  [15:0]      long_frames,
    input  wire              in_frame,
    input  wire  [31:0]      event_count,
    input  wire  [31:0]      below_base,
    input  wire  [31:0]      list_drops,
    input  wire  [7:0][15:0] drop_count,
    input  wire              cal_pending,

    output logic             cal_request,
    output wire              cal_request_next,
    output wire              cal_write,
    output wire  [9:0]       cal_pixel,
    output wire  [31:0]      cal_write_data,
    input  wire              cal_done,
    input  wire              cal_refused,
    input  wire  [31:0]      cal_read_data,

    output logic             hist_request,
    output wire              hist_request_next,
    output wire  [9:0]       hist_pixel,
    output wire  [4:0]       hist_bin,
    input  wire              hist_done,
    input  wire  [15:0]      hist_count
);

    // ------------------------------------------------------------------
    // Register numbers
    // ------------------------------------------------------------------

    localparam logic [7:0]  NUMBER_ID           = 8'h00;
    localparam logic [7:0]  NUMBER_CONTROL      = 8'h01;
    localparam logic [7:0]  NUMBER_BIN_CONFIG   = 8'h02;
    localparam logic [7:0]  NUMBER_STATUS       = 8'h03;
    localparam logic [7:0]  NUMBER_ERRORS       = 8'h04;
    localparam logic [7:0]  NUMBER_FRAME_COUNT  = 8'h05;
    localparam logic [7:0]  NUMBER_FRAME_ERRORS = 8'h06;
    localparam logic [7:0]  NUMBER_EVENT_COUNT  = 8'h07;
    localparam logic [7:0]  NUMBER_BELOW_BASE   = 8'h08;
    localparam logic [7:0]  NUMBER_LIST_DROPS   = 8'h09;
    localparam logic [7:0]  NUMBER_MBIST_RESULT = 8'h0A;
    localparam logic [7:0]  NUMBER_RAW_FLOOR    = 8'h0B;
    localparam logic [4:0]  NUMBER_DROP_COUNT   = 5'b0_0010;

    localparam logic [31:0] CHIP_ID             = 32'h4B53_5001;

    logic [2:0] errors;
    logic       waiting_cal;
    logic       waiting_hist;

    // ------------------------------------------------------------------
    // Request decode
    // ------------------------------------------------------------------

    wire [7:0] number = request_address[7:0];
    wire       unused_address_bit = request_address[15];
    wire       bad_command = request_reserved || request_space == 2'd3 || (request_write && request_space == 2'd2);
    wire       register_access = request_valid && !bad_command && request_space == 2'd0;
    wire       cal_access = request_valid && !bad_command && request_space == 2'd1;
    wire       hist_access = request_valid && !bad_command && request_space == 2'd2;
    wire       hist_refused = hist_access && dp_reset_active;
    wire       register_write = register_access && request_write;

    wire       control_write = register_write && number == NUMBER_CONTROL;
    wire       soft_accepted = control_write && request_data[2] && !dp_reset_active;
    wire       datapath_blocked = dp_reset_active || soft_accepted;
    wire       dump_asked = control_write && request_data[3] && !dump_busy && !dump_start;
    wire       clear_asked = control_write && request_data[4] && !clear_busy && !clear_start;
    wire       mbist_accepted = control_write && request_data[5] && !mbist_busy && !mbist_start;

    wire       cal_answer = waiting_cal && cal_done;
    wire       hist_answer = waiting_hist && (hist_done || dp_reset_active);

    // ------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            enable      <= 1'b0;
            list_enable <= 1'b0;
        end else if (control_write) begin
            enable      <= request_data[0];
            list_enable <= request_data[1];
        end
    end

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            bin_base  <= '0;
            bin_shift <= '0;
        end else if (register_write && number == NUMBER_BIN_CONFIG) begin
            bin_base  <= request_data[14:0];
            bin_shift <= request_data[19:16];
        end
    end

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            raw_floor <= '0;
        end else if (register_write && number == NUMBER_RAW_FLOOR) begin
            raw_floor <= request_data[13:0];
        end
    end

    // ------------------------------------------------------------------
    // Command pulses
    // ------------------------------------------------------------------

    // The pulses one cycle ahead wake the clock groups that take them
    assign dump_start_next  = dump_asked && !datapath_blocked;
    assign clear_start_next = clear_asked && !datapath_blocked;

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            soft_reset  <= 1'b0;
            dump_start  <= 1'b0;
            clear_start <= 1'b0;
            mbist_start <= 1'b0;
        end else if (control_write || soft_reset || dump_start || clear_start || mbist_start) begin
            soft_reset  <= soft_accepted;
            dump_start  <= dump_start_next;
            clear_start <= clear_start_next;
            mbist_start <= mbist_accepted;
        end
    end

    // ------------------------------------------------------------------
    // Errors
    // ------------------------------------------------------------------

    wire [2:0] errors_set = {
        request_valid && bad_command,
        hist_refused || ((dump_asked || clear_asked) && datapath_blocked),
        cal_answer && cal_refused
    };

    wire [2:0] errors_clear = (register_write && number == NUMBER_ERRORS) ? request_data[2:0] : 3'd0;
    wire [2:0] errors_next  = errors_set | (errors & ~errors_clear);

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            errors     <= '0;
            error_flag <= 1'b0;
        end else if (errors_next != errors) begin
            errors     <= errors_next;
            error_flag <= errors_next != 3'd0;
        end
    end

    // ------------------------------------------------------------------
    // Calibration and histogram access
    // ------------------------------------------------------------------

    assign cal_write      = request_write;
    assign cal_pixel      = request_address[9:0];
    assign cal_write_data = request_data;
    assign hist_pixel     = request_address[14:5];
    assign hist_bin       = request_address[4:0];

    assign cal_request_next  = cal_access;
    assign hist_request_next = hist_access && !dp_reset_active;

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            cal_request  <= 1'b0;
            hist_request <= 1'b0;
        end else if (request_valid || cal_request || hist_request) begin
            cal_request  <= cal_request_next;
            hist_request <= hist_request_next;
        end
    end

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            waiting_cal  <= 1'b0;
            waiting_hist <= 1'b0;
        end else if (request_valid || cal_answer || hist_answer) begin
            waiting_cal  <= cal_access || (waiting_cal && !cal_answer);
            waiting_hist <= (hist_access && !dp_reset_active) || (waiting_hist && !hist_answer);
        end
    end

    // ------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------

    logic [31:0] register_value;

    // While the datapath reset clears the counters and busy flags they may
    // ripple for more than a cycle, so a read then returns them as the
    // reset leaves them.
    wire             datapath_view    = !dp_reset_active;
    wire             dump_busy_view   = dump_busy && datapath_view;
    wire             clear_busy_view  = clear_busy && datapath_view;
    wire             in_frame_view    = in_frame && datapath_view;
    wire [31:0]      frame_count_view = frame_count & {32{datapath_view}};
    wire [15:0]      short_view       = short_frames & {16{datapath_view}};
    wire [15:0]      long_view        = long_frames & {16{datapath_view}};
    wire [31:0]      event_count_view = event_count & {32{datapath_view}};
    wire [31:0]      below_base_view  = below_base & {32{datapath_view}};
    wire [31:0]      list_drops_view  = list_drops & {32{datapath_view}};
    wire [15:0]      drop_count_view  = drop_count[number[2:0]] & {16{datapath_view}};

    always_comb begin
        register_value = 32'd0;
        case (number)
            NUMBER_ID:           register_value = CHIP_ID;
            NUMBER_CONTROL:      register_value = {26'd0,
                                                   mbist_busy || mbist_start,
                                                   clear_busy_view || clear_start,
                                                   dump_busy_view || dump_start,
                                                   dp_reset_active || soft_reset,
                                                   list_enable,
                                                   enable};
            NUMBER_BIN_CONFIG:   register_value = {12'd0, bin_shift, 1'b0, bin_base};
            NUMBER_STATUS:       register_value = {25'd0,
                                                   in_frame_view,
                                                   cal_pending,
                                                   mbist_fail,
                                                   mbist_done,
                                                   mbist_busy,
                                                   clear_busy_view,
                                                   dump_busy_view};
            NUMBER_ERRORS:       register_value = {29'd0, errors};
            NUMBER_FRAME_COUNT:  register_value = frame_count_view;
            NUMBER_FRAME_ERRORS: register_value = {long_view, short_view};
            NUMBER_EVENT_COUNT:  register_value = event_count_view;
            NUMBER_BELOW_BASE:   register_value = below_base_view;
            NUMBER_LIST_DROPS:   register_value = list_drops_view;
            NUMBER_MBIST_RESULT: register_value = {23'd0, mbist_result};
            NUMBER_RAW_FLOOR:    register_value = {18'd0, raw_floor};
            default: begin
                if (number[7:3] == NUMBER_DROP_COUNT) begin
                    register_value = {16'd0, drop_count_view};
                end
            end
        endcase
    end

    // ------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------

    wire immediate = request_valid && (bad_command || request_space == 2'd0 || hist_refused);

    assign response_valid = immediate || cal_answer || hist_answer;

    always_comb begin
        if (cal_answer) begin
            response_data = request_write ? 32'd0 : cal_read_data;
        end else if (hist_answer) begin
            // While the datapath reset clears the banks their outputs may
            // ripple for more than a cycle, so an answer then is 0.
            response_data = (hist_done && !dp_reset_active) ? {16'd0, hist_count} : 32'd0;
        end else if (register_access && !request_write) begin
            response_data = register_value;
        end else begin
            response_data = 32'd0;
        end
    end

endmodule
