// ----------------------------------------------------------------------
// hist_bank.sv
// Histogram bank update engine
// ----------------------------------------------------------------------

module hist_bank (
    input  logic        clock,
    input  logic        rst_n,
    input  logic        dp_rst_n,
    input  logic        access_allow,
    input  logic        bist_allow,

    input  logic        queue_valid,
    input  logic [9:0]  queue_word,
    input  logic [1:0]  queue_lane,
    output logic        queue_pop,

    input  logic        spi_read_valid,
    input  logic [9:0]  spi_read_word,
    input  logic [1:0]  spi_read_lane,
    output logic        spi_read_accept,
    output logic        spi_read_done,

    input  logic        dump_read_valid,
    input  logic [9:0]  dump_read_word,
    output logic        dump_read_accept,
    output logic        dump_read_done,

    output logic [63:0] read_data,
    output logic [15:0] read_count,

    input  logic        clear_start,
    input  logic        clear_tick,
    output logic        clear_active,

    input  logic        mbist_busy,
    input  logic        bist_enable,
    input  logic        bist_memory_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [9:0]  bist_address,
    input  logic        bist_data,
    input  logic        bist_check,
    input  logic        bist_expect,
    input  logic        bist_clear,
    output logic        bist_fail,

    output logic        clock_due
);

    // ------------------------------------------------------------------
    // Pipeline registers
    // ------------------------------------------------------------------

    // fetch: the cycle after issue, while the read data goes into the
    // read register. modify: the cycle after that, when an update writes.
    logic        fetch_update;
    logic        fetch_spi;
    logic        fetch_dump;
    logic [9:0]  fetch_word;
    logic [1:0]  fetch_lane;

    logic        modify_update;
    logic        modify_spi;
    logic        modify_dump;
    logic [9:0]  modify_word;
    logic [1:0]  modify_lane;
    logic        modify_forward;

    logic [15:0] forward_count;

    logic        clear_pending;
    logic [9:0]  clear_word;

    // ------------------------------------------------------------------
    // Slot arbitration
    // ------------------------------------------------------------------

    logic write_due;
    logic clear_blocked;
    logic clear_issue;

    assign write_due = modify_update;

    assign spi_read_accept  = spi_read_valid && !write_due;
    assign dump_read_accept = dump_read_valid && !write_due && !spi_read_valid;

    // A clear must not land between the read and the write of an update
    // of the same word, or that write restores the old count. Only the
    // fetch stage needs the test, since an update in modify holds the
    // port with its own write in that cycle.
    assign clear_blocked = fetch_update && (fetch_word == clear_word);

    assign clear_issue = clear_pending
                      && !clear_blocked
                      && !write_due
                      && !spi_read_valid
                      && !dump_read_valid
                      && !mbist_busy;

    assign queue_pop = queue_valid
                    && !write_due
                    && !spi_read_valid
                    && !dump_read_valid
                    && !clear_issue
                    && !mbist_busy;

    // ------------------------------------------------------------------
    // Fetch stage
    // ------------------------------------------------------------------

    logic issue_any;
    logic fetch_any;
    logic forward_match;

    assign issue_any = queue_pop || spi_read_accept || dump_read_accept;
    assign fetch_any = fetch_update || fetch_spi || fetch_dump;

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            fetch_update <= 1'b0;
            fetch_spi    <= 1'b0;
            fetch_dump   <= 1'b0;
        end else if (issue_any || fetch_any) begin
            fetch_update <= queue_pop;
            fetch_spi    <= spi_read_accept;
            fetch_dump   <= dump_read_accept;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            fetch_word <= 10'd0;
        end else if (queue_pop) begin
            fetch_word <= queue_word;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            fetch_lane <= 2'd0;
        end else if (queue_pop || spi_read_accept) begin
            fetch_lane <= queue_pop ? queue_lane : spi_read_lane;
        end
    end

    // Same-word forwarding select, decided a cycle early from the stage
    // registers to keep the compare off the bank path.
    assign forward_match = fetch_update
                        && modify_update
                        && (fetch_word == modify_word)
                        && (fetch_lane == modify_lane);

    // ------------------------------------------------------------------
    // Modify stage
    // ------------------------------------------------------------------

    logic modify_any;

    assign modify_any = modify_update || modify_spi || modify_dump;

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            modify_update <= 1'b0;
            modify_spi    <= 1'b0;
            modify_dump   <= 1'b0;
        end else if (fetch_any || modify_any) begin
            modify_update <= fetch_update;
            modify_spi    <= fetch_spi;
            modify_dump   <= fetch_dump;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            modify_word    <= 10'd0;
            modify_forward <= 1'b0;
        end else if (fetch_update) begin
            modify_word    <= fetch_word;
            modify_forward <= forward_match;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            modify_lane <= 2'd0;
        end else if (fetch_update || fetch_spi) begin
            modify_lane <= fetch_lane;
        end
    end

    assign spi_read_done  = modify_spi;
    assign dump_read_done = modify_dump;

    // ------------------------------------------------------------------
    // Bank path
    // ------------------------------------------------------------------

    logic [15:0] base_count;
    logic [15:0] next_count;
    logic [63:0] write_data;
    logic [63:0] bit_mask;

    assign read_count = read_data[16 * modify_lane +: 16];
    assign base_count = modify_forward ? forward_count : read_count;
    assign next_count = (base_count == 16'hFFFF) ? base_count : base_count + 16'd1;

    // A clear writes zeros through a full mask, an update its own lane.
    assign write_data = {4{next_count}} & {64{modify_update}};

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            bit_mask[16 * lane +: 16] = {16{!modify_update || (modify_lane == 2'(lane))}};
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            forward_count <= 16'd0;
        end else if (modify_update) begin
            forward_count <= next_count;
        end
    end

    // ------------------------------------------------------------------
    // Macro port
    // ------------------------------------------------------------------

    logic       write_enable;
    logic       read_enable;
    logic       memory_enable;
    logic [9:0] address;
    logic       memory_due;

    assign write_enable  = (write_due && !mbist_busy) || clear_issue;
    assign read_enable   = queue_pop || ((spi_read_accept || dump_read_accept) && !mbist_busy);
    assign memory_enable = write_enable || read_enable;

    always_comb begin
        if (write_due) begin
            address = modify_word;
        end else if (spi_read_valid) begin
            address = spi_read_word;
        end else if (dump_read_valid) begin
            address = dump_read_word;
        end else if (clear_pending && !clear_blocked) begin
            address = clear_word;
        end else begin
            address = queue_word;
        end
    end

    sram_bank u_bank (
        .clock              (clock),
        .rst_n              (rst_n),
        .access_allow       (access_allow),
        .bist_allow         (bist_allow),
        .memory_enable      (memory_enable),
        .write_enable       (write_enable),
        .read_enable        (read_enable),
        .address            (address),
        .write_data         (write_data),
        .bit_mask           (bit_mask),
        .read_data          (read_data),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address),
        .bist_data          (bist_data),
        .clock_due          (memory_due)
    );

    // ------------------------------------------------------------------
    // Clear sweep
    // ------------------------------------------------------------------

    logic clear_last;

    assign clear_last = clear_issue && (clear_word == 10'd1023);

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            clear_active <= 1'b0;
        end else if ((clear_start && !clear_active) || clear_last) begin
            clear_active <= !clear_last;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            clear_word <= 10'd0;
        end else if (clear_start && !clear_active) begin
            clear_word <= 10'd0;
        end else if (clear_issue) begin
            clear_word <= clear_word + 10'd1;
        end
    end

    // A tick that finds the previous word still waiting is absorbed, so
    // a bank held up by reads finishes later but still clears every word.
    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            clear_pending <= 1'b0;
        end else if (clear_start && !clear_active) begin
            clear_pending <= 1'b1;
        end else if (clear_tick && clear_active && !clear_last) begin
            clear_pending <= 1'b1;
        end else if (clear_issue) begin
            clear_pending <= 1'b0;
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
        end else if (bist_check && (read_data != {64{bist_expect}})) begin
            bist_fail <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Bank clock demand
    // ------------------------------------------------------------------

    assign clock_due = issue_any
                    || fetch_any
                    || modify_any
                    || clear_start
                    || clear_active
                    || memory_due
                    || bist_clear
                    || bist_check;

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    always @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
        end else begin
            assert (!(mbist_busy && memory_enable));
        end
    end

endmodule
