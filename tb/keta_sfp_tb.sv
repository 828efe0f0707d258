// ----------------------------------------------------------------------
// keta_sfp_tb.sv
// Self-checking Keta-SFP chip testbench
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module keta_sfp_tb;

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    localparam logic [7:0] REG_ID           = 8'h00;
    localparam logic [7:0] REG_CONTROL      = 8'h01;
    localparam logic [7:0] REG_BIN_CONFIG   = 8'h02;
    localparam logic [7:0] REG_STATUS       = 8'h03;
    localparam logic [7:0] REG_ERRORS       = 8'h04;
    localparam logic [7:0] REG_FRAME_COUNT  = 8'h05;
    localparam logic [7:0] REG_EVENT_COUNT  = 8'h07;
    localparam logic [7:0] REG_LIST_DROPS   = 8'h09;
    localparam logic [7:0] REG_MBIST_RESULT = 8'h0A;
    localparam logic [7:0] REG_RAW_FLOOR    = 8'h0B;
    localparam logic [7:0] REG_DROP_COUNT0  = 8'h10;

    localparam logic [31:0] ID_VALUE        = 32'h4B53_5001;

    localparam int CONTROL_SOFT_RESET  = 2;
    localparam int CONTROL_DUMP        = 3;
    localparam int CONTROL_CLEAR       = 4;
    localparam int CONTROL_MBIST       = 5;

    localparam int STATUS_DUMP_BUSY    = 0;
    localparam int STATUS_CLEAR_BUSY   = 1;
    localparam int STATUS_MBIST_BUSY   = 2;
    localparam int STATUS_MBIST_DONE   = 3;
    localparam int STATUS_CAL_PENDING  = 5;
    localparam int STATUS_IN_FRAME     = 6;

    localparam int ERRORS_REFUSED      = 1;

    localparam logic [25:0] DUMP_HEADER  = 26'h3FF_0001;
    localparam int          DUMP_WORDS   = 32768;
    localparam int          CLEAR_CYCLES = 8192;
    localparam int          SLEEP_CYCLES = 300;
    localparam int          SWEEP_STEPS  = 12;

    localparam logic [31:0] TEST_MODE_VALUE = 32'h0003_0123;

    // ------------------------------------------------------------------
    // Chip ports
    // ------------------------------------------------------------------

    logic        pclk;
    logic        pix_valid;
    logic        pix_sof;
    logic [13:0] pix_a;
    logic [13:0] pix_b;
    wire         out_clk;
    wire         out_valid;
    wire  [25:0] out_data;
    logic        spi_sck;
    logic        spi_cs_n;
    logic        spi_mosi;
    wire         spi_miso;
    logic        rst_n;
    logic        test_mode;
    logic        scan_en;
    wire         mbist_done;
    wire         mbist_fail;

    keta_sfp dut (
        .pclk       (pclk),
        .pix_valid  (pix_valid),
        .pix_sof    (pix_sof),
        .pix_a      (pix_a),
        .pix_b      (pix_b),
        .out_clk    (out_clk),
        .out_valid  (out_valid),
        .out_data   (out_data),
        .spi_sck    (spi_sck),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .mbist_done (mbist_done),
        .mbist_fail (mbist_fail)
    );

    // ------------------------------------------------------------------
    // Run state and failure reporting
    // ------------------------------------------------------------------

    string   test_name;
    int      seed;
    real     period_ns;
    longint  cycle;
    int      failures;

    function automatic void fail(input string message);
        failures++;
        if (failures <= 40)
            $display("ERROR at %0.1f ns: %s", $realtime, message);
    endfunction

    function automatic void check_equal(input string what, input logic [31:0] seen, input logic [31:0] expected);
        if (seen !== expected)
            fail($sformatf("%s is 0x%08x, expected 0x%08x", what, seen, expected));
    endfunction

    function automatic void check_range(input string what, input longint seen, input longint low, input longint high);
        if (seen < low || seen > high)
            fail($sformatf("%s is %0d, expected %0d to %0d", what, seen, low, high));
    endfunction

    initial begin
        cycle = 0;
        failures = 0;
    end

    always @(posedge pclk)
        cycle <= cycle + 1;

    // ------------------------------------------------------------------
    // Vector tables
    // ------------------------------------------------------------------
    // Entry 0 of every table is its length.

    logic [31:0]  setup_table   [0:15];
    logic [47:0]  cal_table     [0:1024];
    logic [111:0] frame_table   [0:63];
    logic [35:0]  pixel_table   [0:8191];
    logic [27:0]  record_table  [0:4095];
    logic [47:0]  hist_table    [0:4095];
    logic [47:0]  final_table   [0:4095];
    logic [71:0]  counter_table [0:31];
    logic [71:0]  reg_table     [0:31];
    int           pixel_first   [0:63];

    task automatic load_tables();
        string folder;
        folder = {"tests/cases/", test_name, "/"};
        $readmemh({folder, "setup.hex"}, setup_table);
        $readmemh({folder, "cal.hex"}, cal_table);
        $readmemh({folder, "frames.hex"}, frame_table);
        $readmemh({folder, "pixels.hex"}, pixel_table);
        $readmemh({folder, "records.hex"}, record_table);
        $readmemh({folder, "hist.hex"}, hist_table);
        $readmemh({folder, "counters.hex"}, counter_table);
        if (test_name == "spi")
            $readmemh({folder, "regs.hex"}, reg_table);
        if (test_name == "dump" || test_name == "counts")
            $readmemh({folder, "hist_final.hex"}, final_table);
        index_pixels();
    endtask

    // First pixel table entry of each frame entry
    function automatic void index_pixels();
        int next;
        next = 1;
        for (int f = 0; f < 64; f++) begin
            while (next <= int'(pixel_table[0]) && int'(pixel_table[next][35:24]) < f)
                next++;
            pixel_first[f] = next;
        end
    endfunction

    logic [31:0] plain_control;

    // ------------------------------------------------------------------
    // Clock and static inputs
    // ------------------------------------------------------------------

    initial begin
        pclk      = 1'b0;
        pix_valid = 1'b0;
        pix_sof   = 1'b0;
        pix_a     = '0;
        pix_b     = '0;
        spi_sck   = 1'b0;
        spi_cs_n  = 1'b1;
        spi_mosi  = 1'b0;
        rst_n     = 1'b0;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 10.0;
        forever #(period_ns / 2.0) pclk = ~pclk;
    end

    // ------------------------------------------------------------------
    // SPI master
    // ------------------------------------------------------------------
    // Mode 0 at 20 MHz. MISO is sampled just before each rising edge,
    // which is the value the master takes on that edge.

    logic [0:255] spi_out;
    logic [0:255] spi_in;
    int           spi_gap_ns;
    real          spi_tail_ns;
    int           spi_cut;
    realtime      spi_last_edge;
    int           expect_busy;
    int           expect_error;
    int           expect_quiet;
    int           spi_busy_seen;

    initial begin
        spi_gap_ns    = -1;
        spi_tail_ns   = -1.0;
        spi_cut       = 0;
        expect_busy   = 0;
        expect_error  = 0;
        expect_quiet  = 0;
        spi_busy_seen = 0;
    end

    task automatic spi_shift(input int bits);
        #($urandom_range(0, 9999) / 1000.0);
        spi_cs_n = 1'b0;
        for (int i = 0; i < bits; i++) begin
            spi_mosi = spi_out[i];
            #25;
            spi_in[i] = spi_miso;
            spi_sck = 1'b1;
            spi_last_edge = $realtime;
            if (i == bits - 1 && spi_tail_ns >= 0.0)
                #(spi_tail_ns);
            else
                #25;
            spi_sck = 1'b0;
        end
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        if (spi_gap_ns != 0) begin
            #10;
            if (spi_miso !== 1'b0)
                fail("spi_miso is not low with spi_cs_n high");
            if (spi_gap_ns < 0)
                #(90 + $urandom_range(0, 60));
            else if (spi_gap_ns > 10)
                #(spi_gap_ns - 10);
        end
    endtask

    function automatic int dummy_bits(input logic [1:0] space);
        return (space == 2'd1) ? 112 : 8;
    endfunction

    // One transaction with its status checks; data is the write data or
    // the read data returned.
    task automatic spi_transaction(input logic [7:0] command, input logic [15:0] address, inout logic [31:0] data);
        int bits;
        int data_start;
        data_start = command[7] ? 24 + dummy_bits(command[5:4]) : 24;
        bits = data_start + 32;
        spi_out = '0;
        for (int i = 0; i < 8; i++)
            spi_out[i] = command[7 - i];
        for (int i = 0; i < 16; i++)
            spi_out[8 + i] = address[15 - i];
        if (!command[7])
            for (int i = 0; i < 32; i++)
                spi_out[24 + i] = data[31 - i];
        if (spi_cut > 0)
            bits = spi_cut;
        spi_shift(bits);

        if (spi_in[3] === 1'b1)
            spi_busy_seen++;
        if (expect_quiet) begin
            for (int i = 0; i < bits; i++)
                if (spi_in[i] !== 1'b0)
                    fail($sformatf("spi_miso bit %0d is high during chip reset", i));
        end else begin
            for (int i = 0; i < data_start && i < bits; i++) begin
                if (i == 3) begin
                    if (expect_busy >= 0 && spi_in[i] !== expect_busy[0])
                        fail($sformatf("BUSY is %b, expected %0d (command 0x%02x)", spi_in[i], expect_busy, command));
                end else if (i == 5) begin
                    if (expect_error >= 0 && spi_in[i] !== expect_error[0])
                        fail($sformatf("ERROR status is %b, expected %0d", spi_in[i], expect_error));
                end else if (spi_in[i] !== 1'b0) begin
                    fail($sformatf("MISO status bit %0d is %b, expected 0 (command 0x%02x)", i, spi_in[i], command));
                end
            end
        end
        if (command[7] && spi_cut == 0) begin
            for (int i = 0; i < 32; i++)
                data[31 - i] = spi_in[data_start + i];
        end
    endtask

    task automatic reg_write(input logic [7:0] number, input logic [31:0] value);
        spi_transaction(8'h00, {8'h00, number}, value);
    endtask

    task automatic reg_read(input logic [7:0] number, output logic [31:0] value);
        logic [31:0] data;
        data = '0;
        spi_transaction(8'h80, {8'h00, number}, data);
        value = data;
    endtask

    task automatic reg_expect(input logic [7:0] number, input logic [31:0] expected, input string what);
        logic [31:0] value;
        reg_read(number, value);
        check_equal(what, value, expected);
    endtask

    task automatic cal_write(input logic [9:0] pixel, input logic [31:0] entry);
        spi_transaction(8'h10, {6'd0, pixel}, entry);
    endtask

    task automatic cal_read(input logic [9:0] pixel, output logic [31:0] entry);
        logic [31:0] data;
        data = '0;
        spi_transaction(8'h90, {6'd0, pixel}, data);
        entry = data;
    endtask

    task automatic hist_read(input logic [9:0] pixel, input logic [4:0] bin_number, output logic [15:0] count);
        logic [31:0] data;
        data = '0;
        spi_transaction(8'hA0, {1'b0, pixel, bin_number}, data);
        if (data[31:16] !== 16'd0)
            fail($sformatf("histogram read of pixel %0d bin %0d has upper bits 0x%04x", pixel, bin_number, data[31:16]));
        count = data[15:0];
    endtask

    // ------------------------------------------------------------------
    // Frame driver
    // ------------------------------------------------------------------
    // Pairs change on the falling edge of pclk, half a period ahead of the
    // sampling edge.

    int          driver_frame;
    int          driver_pair;
    longint      first_pair_cycle;
    longint      last_pair_cycle;

    initial begin
        driver_frame     = -1;
        driver_pair      = -1;
        first_pair_cycle = -1;
        last_pair_cycle  = -1;
    end

    function automatic logic [31:0] xorshift(input logic [31:0] state);
        logic [31:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    task automatic idle_cycle();
        @(negedge pclk);
        pix_valid = 1'b0;
        pix_sof   = 1'b0;
    endtask

    // Frame number -1 sends an empty frame of 512 pairs
    task automatic send_frame(input int frame);
        logic [111:0] word;
        logic [7:0]   flags;
        logic [31:0]  state;
        logic [13:0]  raw [0:1];
        int           pairs;
        int           gap;
        int           pixel_count;
        int           pixel_pointer;
        word = (frame >= 0) ? frame_table[frame + 1] : 112'd512;
        pairs = int'(word[11:0]);
        gap = int'(word[23:12]);
        flags = word[31:24];
        state = word[95:64];
        pixel_count = int'(pixel_table[0]);
        pixel_pointer = (frame >= 0) ? pixel_first[frame] : pixel_count + 1;
        if (flags[1])
            gap = $urandom_range(0, gap);
        repeat (gap)
            idle_cycle();

        for (int n = 0; n < pairs; n++) begin
            if (flags[0])
                while ($urandom_range(0, 3) == 0)
                    idle_cycle();
            if (flags[5] && n % 16 == 1)
                idle_cycle();
            for (int k = 0; k < 2; k++) begin
                int p;
                p = 2 * n + k;
                raw[k] = '0;
                if (n >= 512) begin
                    raw[k] = 14'h3FFF;
                end else if (frame >= 0) begin
                    if (flags[2] && (p % 2) == int'(flags[3]) && ((p / 32) % 2) == int'(flags[4])) begin
                        state = xorshift(state);
                        raw[k] = word[61:48] + (state[13:0] & word[45:32]);
                    end
                    if (pixel_pointer <= pixel_count && int'(pixel_table[pixel_pointer][35:24]) == frame
                        && int'(pixel_table[pixel_pointer][23:14]) == p) begin
                        raw[k] = pixel_table[pixel_pointer][13:0];
                        pixel_pointer++;
                    end
                end
            end
            @(negedge pclk);
            pix_valid = 1'b1;
            pix_sof   = (n == 0);
            pix_a     = raw[0];
            pix_b     = raw[1];
            driver_frame = frame;
            driver_pair  = n;
            if (first_pair_cycle < 0)
                first_pair_cycle = cycle;
            last_pair_cycle = cycle;
        end
    endtask

    // Each entry is sent as often as its repeat count
    task automatic send_frames(input int first, input int last);
        for (int f = first; f <= last; f++)
            repeat (int'(frame_table[f + 1][111:96]))
                send_frame(f);
        @(negedge pclk);
        pix_valid = 1'b0;
        pix_sof   = 1'b0;
        pix_a     = '0;
        pix_b     = '0;
        driver_frame = -2;
        driver_pair  = -1;
    endtask

    task automatic wait_pair(input int frame, input int pair);
        wait (driver_frame > frame || (driver_frame == frame && driver_pair >= pair));
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge pclk);
    endtask

    // ------------------------------------------------------------------
    // Output monitor
    // ------------------------------------------------------------------
    // Words are taken on the falling edge of out_clk, in the middle of the
    // cycle that the rising edge opened.

    logic        monitor_on;
    int          record_next;
    int          records_seen;
    int          records_dropped;
    int          dump_permits;
    logic        dump_exact;
    logic        dump_active;
    logic        last_was_record;
    logic [25:0] last_record;
    int          dump_index;
    int          dumps_done;
    int          hist_pointer;
    longint      dump_sum;

    initial begin
        monitor_on      = 1'b0;
        record_next     = 1;
        records_seen    = 0;
        records_dropped = 0;
        dump_permits    = 0;
        dump_exact      = 1'b0;
        dump_active     = 1'b0;
        last_was_record = 1'b0;
        last_record     = '0;
        dump_index      = 0;
        dumps_done      = 0;
        hist_pointer    = 1;
        dump_sum        = 0;
    end

    function automatic void take_record(input logic [25:0] word);
        int count;
        count = int'(record_table[0]);
        records_seen++;
        while (record_next <= count) begin
            if (record_table[record_next][25:0] == word) begin
                record_next++;
                return;
            end
            if (record_table[record_next][27]) begin
                record_next++;
            end else if (record_table[record_next][26]) begin
                records_dropped++;
                record_next++;
            end else begin
                break;
            end
        end
        if (record_next <= count) begin
            fail($sformatf("record 0x%07x (pixel %0d, energy %0d, shared %0d), expected 0x%07x",
                           word, word[25:16], word[15:1], word[0], record_table[record_next][25:0]));
            record_next++;
        end else begin
            fail($sformatf("record 0x%07x (pixel %0d, energy %0d) beyond the expected list",
                           word, word[25:16], word[15:1]));
        end
    endfunction

    // A dump after the traffic has drained is checked against the final table
    function automatic logic [47:0] dump_expectation(input int index);
        return dump_exact ? final_table[index] : hist_table[index];
    endfunction

    function automatic void take_dump_word(input logic [25:0] word);
        int          count;
        logic [47:0] entry;
        longint      low;
        longint      high;
        count = int'(dump_expectation(0));
        if (int'(word[25:16]) != dump_index / 32)
            fail($sformatf("dump word %0d has pixel %0d", dump_index, word[25:16]));
        while (hist_pointer <= count && int'(dump_expectation(hist_pointer)[46:32]) < dump_index)
            hist_pointer++;
        low = 0;
        high = 0;
        entry = dump_expectation(hist_pointer);
        if (hist_pointer <= count && int'(entry[46:32]) == dump_index) begin
            low  = longint'(entry[31:16]);
            high = longint'(entry[15:0]);
        end
        check_range($sformatf("dump count of pixel %0d bin %0d", dump_index / 32, dump_index % 32),
                    longint'(word[15:0]), low, high);
        dump_sum += longint'(word[15:0]);
        dump_index++;
        if (dump_index == DUMP_WORDS) begin
            dump_active = 1'b0;
            dumps_done++;
        end
    endfunction

    // A record is valid for exactly one out_clk cycle, and no two records
    // of one pixel with one energy can leave on consecutive cycles.
    always @(negedge out_clk) begin
        if (monitor_on && out_valid === 1'b1 && !dump_active && last_was_record && out_data == last_record)
            fail($sformatf("out_valid held for a second cycle on record 0x%07x", out_data));
        last_was_record = monitor_on && out_valid === 1'b1 && !dump_active && out_data != DUMP_HEADER;
        last_record = out_data;
        if (monitor_on && out_valid === 1'b1) begin
            if (dump_active) begin
                take_dump_word(out_data);
            end else if (out_data == DUMP_HEADER) begin
                if (dump_permits == 0)
                    fail("dump header without a dump command");
                else
                    dump_permits--;
                dump_active  = 1'b1;
                dump_index   = 0;
                hist_pointer = 1;
                dump_sum     = 0;
            end else begin
                take_record(out_data);
            end
        end else if (monitor_on && out_valid !== 1'b0) begin
            fail("out_valid is unknown");
        end
    end

    // Records still listed at the end were never sent
    task automatic finish_records();
        int count;
        count = int'(record_table[0]);
        while (record_next <= count) begin
            if (record_table[record_next][26])
                records_dropped++;
            else if (!record_table[record_next][27])
                fail($sformatf("record 0x%07x (pixel %0d, energy %0d) never came out",
                               record_table[record_next][25:0], record_table[record_next][25:16],
                               record_table[record_next][15:1]));
            record_next++;
        end
    endtask

    // ------------------------------------------------------------------
    // Reset and chip set-up
    // ------------------------------------------------------------------

    logic reset_checks;

    initial reset_checks = 1'b0;

    always @(negedge pclk) begin
        if (reset_checks && !rst_n && out_valid !== 1'b0)
            fail("out_valid is not low during chip reset");
    end

    task automatic chip_reset(input real length_ns);
        rst_n = 1'b0;
        #(length_ns / 2.0);
        reset_checks = 1'b1;
        #(length_ns / 2.0);
        reset_checks = 1'b0;
        rst_n = 1'b1;
    endtask

    // rst_n and spi_cs_n are pulsed ahead of the chip reset, so that every
    // asynchronous reset sees an edge. Flops that start from a random
    // state and see no edge would keep it in simulation, unlike silicon.
    task automatic power_on();
        #($urandom_range(0, 9999) / 1000.0);
        rst_n = 1'b1;
        #1;
        spi_cs_n = 1'b0;
        #1;
        spi_cs_n = 1'b1;
        #1;
        chip_reset(200.0);
        wait_cycles(4);
        monitor_on = 1'b1;
        reg_expect(REG_ID, ID_VALUE, "ID");
    endtask

    task automatic wait_status_clear(input int bit_number, input string what);
        logic [31:0] value;
        for (int i = 0; i < 400; i++) begin
            reg_read(REG_STATUS, value);
            if (!value[bit_number])
                return;
        end
        fail($sformatf("%s never ended", what));
    endtask

    task automatic clear_histograms();
        reg_write(REG_CONTROL, plain_control | (32'd1 << CONTROL_CLEAR));
    endtask

    task automatic calibrate();
        int count;
        count = int'(cal_table[0]);
        for (int i = 1; i <= count; i++)
            cal_write(cal_table[i][41:32], cal_table[i][31:0]);
    endtask

    // Reset, clear while calibrating, then enable as the run asks
    task automatic start_chip(input logic enable_frames);
        power_on();
        reg_write(REG_BIN_CONFIG, setup_table[1]);
        plain_control = 32'd0;
        clear_histograms();
        calibrate();
        wait_status_clear(STATUS_CLEAR_BUSY, "clear");
        plain_control = enable_frames ? setup_table[2] : (setup_table[2] & ~32'd1);
        reg_write(REG_CONTROL, plain_control);
    endtask

    task automatic check_counters();
        int count;
        logic [31:0] value;
        count = int'(counter_table[0]);
        for (int i = 1; i <= count; i++) begin
            reg_read(counter_table[i][71:64], value);
            check_range($sformatf("register 0x%02x", counter_table[i][71:64]), longint'(value),
                        longint'(counter_table[i][63:32]), longint'(counter_table[i][31:0]));
            if (counter_table[i][71:64] == REG_LIST_DROPS && value != records_dropped)
                fail($sformatf("LIST_DROPS is %0d but %0d records were left out", value, records_dropped));
        end
    endtask

    task automatic run_dump();
        int     dumps_before;
        longint started;
        dumps_before = dumps_done;
        dump_permits = 1;
        started = cycle;
        reg_write(REG_CONTROL, plain_control | (32'd1 << CONTROL_DUMP));
        while (dumps_done == dumps_before && cycle - started < 120000)
            wait_cycles(1);
        if (dumps_done == dumps_before)
            fail($sformatf("dump did not finish, %0d words seen", dump_index));
        $display("dump of %0d counts took %0d cycles", DUMP_WORDS, cycle - started);
        wait_status_clear(STATUS_DUMP_BUSY, "dump");
        dump_permits = 0;
    endtask

    task automatic check_hist_reads(input int from_final);
        int count;
        logic [47:0] entry;
        logic [15:0] value;
        count = from_final ? int'(final_table[0]) : int'(hist_table[0]);
        for (int i = 1; i <= count; i++) begin
            entry = from_final ? final_table[i] : hist_table[i];
            hist_read(entry[46:37], entry[36:32], value);
            check_range($sformatf("count of pixel %0d bin %0d", entry[46:37], entry[36:32]),
                        longint'(value), longint'(entry[31:16]), longint'(entry[15:0]));
        end
    endtask

    // Every step-th entry of the final table
    task automatic check_hist_sample(input int reads);
        int          step;
        logic [47:0] entry;
        logic [15:0] value;
        step = int'(final_table[0]) / reads;
        for (int i = 1; i <= reads; i++) begin
            entry = final_table[i * step];
            hist_read(entry[46:37], entry[36:32], value);
            check_range($sformatf("count of pixel %0d bin %0d", entry[46:37], entry[36:32]),
                        longint'(value), longint'(entry[31:16]), longint'(entry[15:0]));
        end
    endtask

    task automatic drain();
        wait_cycles(400);
        finish_records();
    endtask

    function automatic int last_frame();
        return int'(frame_table[0]) - 1;
    endfunction

    // ------------------------------------------------------------------
    // Run: workload
    // ------------------------------------------------------------------

    task automatic run_workload();
        logic [31:0] value;
        longint      dropped;
        longint      frame_cycles;
        start_chip(1'b1);
        fork
            send_frames(0, last_frame());
            begin
                wait_pair(int'(setup_table[3]), 0);
                $display("FIGURE load_start_ns %0d", longint'($realtime));
                wait_pair(int'(setup_table[4]), 511);
                @(posedge pclk);
                $display("FIGURE load_end_ns %0d", longint'($realtime));
            end
        join
        frame_cycles = last_pair_cycle - first_pair_cycle + 1;
        drain();
        run_dump();
        dropped = 0;
        for (int n = 0; n < 8; n++) begin
            reg_read(REG_DROP_COUNT0 + n[7:0], value);
            dropped += longint'(value);
        end
        check_counters();
        $display("FIGURE updates_per_cycle %0.4f", real'(dump_sum) / real'(frame_cycles));
        $display("FIGURE dropped_updates %0d", dropped);
        $display("workload: %0d records, %0d counts over %0d frame cycles", records_seen, dump_sum, frame_cycles);
    endtask

    // ------------------------------------------------------------------
    // Run: idle
    // ------------------------------------------------------------------

    // After the idle window every access, frame and reset finds the clock
    // groups asleep, because the run idles SLEEP_CYCLES before each.
    task automatic run_idle();
        logic [31:0] entry;
        realtime     written;
        power_on();
        reg_write(REG_BIN_CONFIG, setup_table[1]);
        plain_control = setup_table[2];
        reg_write(REG_CONTROL, plain_control);
        wait_cycles(50);
        $display("FIGURE idle_start_ns %0d", longint'($realtime));
        wait_cycles(2000);
        $display("FIGURE idle_end_ns %0d", longint'($realtime));
        reg_expect(REG_FRAME_COUNT, 32'd0, "FRAME_COUNT when idle");
        reg_expect(REG_EVENT_COUNT, 32'd0, "EVENT_COUNT when idle");
        reg_expect(REG_STATUS, 32'd0, "STATUS when idle");

        // Calibration write and read, then a clear
        wait_cycles(SLEEP_CYCLES);
        calibrate();
        wait_cycles(SLEEP_CYCLES);
        cal_read(cal_table[1][41:32], entry);
        check_equal("calibration read after idle", entry, cal_table[1][31:0]);
        wait_cycles(SLEEP_CYCLES);
        clear_histograms();
        wait_status_clear(STATUS_CLEAR_BUSY, "clear after idle");

        // First pair of a frame after idle, then a single record
        wait_cycles(SLEEP_CYCLES);
        send_frames(0, 0);
        wait_cycles(SLEEP_CYCLES);
        send_frames(1, 1);
        wait_cycles(SLEEP_CYCLES);

        // Datapath reset while asleep, and a frame at once after it
        reg_write(REG_CONTROL, plain_control | (32'd1 << CONTROL_SOFT_RESET));
        written = spi_last_edge;
        #(written + 250.0 - $realtime);
        send_frames(2, 2);
        wait_cycles(SLEEP_CYCLES);
        reg_expect(REG_FRAME_COUNT, 32'd1, "FRAME_COUNT after a datapath reset while asleep");
        reg_expect(REG_EVENT_COUNT, 32'd2, "EVENT_COUNT after a datapath reset while asleep");

        // Chip reset while asleep, with an access at once
        wait_cycles(SLEEP_CYCLES);
        chip_reset(100.0);
        reg_expect(REG_ID, ID_VALUE, "ID right after a chip reset while asleep");
        expect_reset_state("after a chip reset while asleep");
        reconfigure();
        send_frames(3, 3);
        wait_cycles(SLEEP_CYCLES);

        // Shifter reset while asleep, cut writes and an access at once
        spi_cut = 30;
        reg_write(REG_BIN_CONFIG, 32'h000F_0BAD);
        spi_cut = 55;
        spi_gap_ns = 100;
        reg_write(REG_BIN_CONFIG, 32'h000F_0BAD);
        spi_cut = 0;
        reg_expect(REG_BIN_CONFIG, setup_table[1], "BIN_CONFIG after cut writes while asleep");
        spi_gap_ns = -1;
        send_frames(4, 4);

        // Histogram reads and a dump of sleeping banks
        wait_cycles(SLEEP_CYCLES);
        check_hist_reads(0);
        wait_cycles(SLEEP_CYCLES);
        run_dump();
        wait_cycles(SLEEP_CYCLES);
        finish_records();
        check_counters();
        reg_expect(REG_STATUS, 32'd0, "STATUS at the end");
    endtask

    // ------------------------------------------------------------------
    // Run: partial load and random hits
    // ------------------------------------------------------------------

    // RAW_FLOOR is set as a host sets it, from the calibration loaded
    task automatic run_partial();
        start_chip(1'b1);
        reg_write(REG_RAW_FLOOR, setup_table[5]);
        reg_expect(REG_RAW_FLOOR, setup_table[5], "RAW_FLOOR");
        fork
            send_frames(0, last_frame());
            begin
                wait_pair(int'(setup_table[3]), 0);
                $display("FIGURE partial_start_ns %0d", longint'($realtime));
                wait_pair(int'(setup_table[4]), 511);
                @(posedge pclk);
                $display("FIGURE partial_end_ns %0d", longint'($realtime));
            end
        join
        drain();
        run_dump();
        check_counters();
    endtask

    // Counts read during the frames can only lie between 0 and the final
    // count, since the order against queued updates is free.
    task automatic run_random();
        logic [47:0] entry;
        logic [15:0] value;
        int          step;
        start_chip(1'b1);
        step = int'(hist_table[0]) / 16;
        fork
            send_frames(0, last_frame());
            begin
                wait_pair(1, 0);
                for (int i = 1; i <= 16; i++) begin
                    entry = hist_table[i * step];
                    hist_read(entry[46:37], entry[36:32], value);
                    check_range($sformatf("count of pixel %0d bin %0d during frames", entry[46:37], entry[36:32]),
                                longint'(value), 0, longint'(entry[15:0]));
                end
            end
        join
        drain();
        run_dump();
        check_counters();
        $display("random: %0d records, %0d counts", records_seen, dump_sum);
    endtask

    // ------------------------------------------------------------------
    // Run: shapes
    // ------------------------------------------------------------------
    // Frame 0 is sent with ENABLE low and must leave no trace.

    // The last two frames are sent with RAW_FLOOR at set-up word 4, then at 0
    task automatic run_shapes();
        int floor_frame;
        floor_frame = int'(setup_table[3]);
        start_chip(1'b0);
        send_frames(0, 0);
        wait_cycles(50);
        plain_control = setup_table[2];
        reg_write(REG_CONTROL, plain_control);
        send_frames(1, floor_frame - 1);
        wait_cycles(100);
        reg_write(REG_RAW_FLOOR, setup_table[4]);
        reg_expect(REG_RAW_FLOOR, setup_table[4], "RAW_FLOOR");
        send_frames(floor_frame, floor_frame);
        wait_cycles(100);
        reg_write(REG_RAW_FLOOR, 32'd0);
        reg_expect(REG_RAW_FLOOR, 32'd0, "RAW_FLOOR back at 0");
        send_frames(floor_frame + 1, last_frame());
        drain();
        run_dump();
        check_counters();
    endtask

    // ------------------------------------------------------------------
    // Run: SPI
    // ------------------------------------------------------------------

    task automatic run_spi();
        logic [31:0] value;
        logic [31:0] entry;
        int          count;
        int          blank_frames;
        power_on();

        // Reset values
        count = int'(reg_table[0]);
        for (int i = 1; i <= count; i++)
            reg_expect(reg_table[i][71:64], reg_table[i][63:32], $sformatf("reset value of register 0x%02x", reg_table[i][71:64]));

        // Read and write
        reg_write(REG_BIN_CONFIG, 32'hFFFF_FFFF);
        reg_expect(REG_BIN_CONFIG, 32'h000F_7FFF, "BIN_CONFIG after all ones");
        reg_write(REG_BIN_CONFIG, 32'h0005_2A5C);
        reg_expect(REG_BIN_CONFIG, 32'h0005_2A5C, "BIN_CONFIG");
        reg_write(REG_CONTROL, 32'h0000_0003);
        reg_expect(REG_CONTROL, 32'h0000_0003, "CONTROL plain bits");
        reg_write(REG_CONTROL, 32'h0000_0000);
        reg_expect(REG_CONTROL, 32'h0000_0000, "CONTROL cleared");
        reg_write(REG_ID, 32'h0000_0000);
        reg_expect(REG_ID, ID_VALUE, "ID after a write");
        reg_write(REG_FRAME_COUNT, 32'h0000_0055);
        reg_expect(REG_FRAME_COUNT, 32'd0, "FRAME_COUNT after a write");
        reg_write(REG_ERRORS, 32'h0000_0007);
        reg_expect(REG_ERRORS, 32'd0, "ERRORS after a write of ones");
        reg_write(REG_RAW_FLOOR, 32'hFFFF_FFFF);
        reg_expect(REG_RAW_FLOOR, 32'h0000_3FFF, "RAW_FLOOR after all ones");
        reg_write(REG_RAW_FLOOR, 32'h0000_2A5C);
        reg_expect(REG_RAW_FLOOR, 32'h0000_2A5C, "RAW_FLOOR");
        reg_write(REG_RAW_FLOOR, 32'h0000_0000);

        // Histogram space write is a bad command
        value = 32'h1234_5678;
        spi_transaction(8'h20, 16'h0021, value);
        expect_error = -1;
        reg_expect(REG_ERRORS, 32'd4, "ERRORS after a histogram write");
        expect_error = 1;
        reg_write(REG_ERRORS, 32'h0000_0003);
        reg_expect(REG_ERRORS, 32'd4, "ERRORS after clearing other bits");
        reg_write(REG_ERRORS, 32'h0000_0004);
        expect_error = -1;
        reg_expect(REG_ERRORS, 32'd0, "ERRORS after W1C");
        expect_error = 0;

        // Reserved command bits
        value = 32'h0000_0101;
        spi_transaction(8'h01, {8'h00, REG_BIN_CONFIG}, value);
        expect_error = -1;
        reg_expect(REG_BIN_CONFIG, 32'h0005_2A5C, "BIN_CONFIG after a command with a reserved bit");
        expect_error = 1;
        reg_expect(REG_ERRORS, 32'd4, "ERRORS after a reserved command bit");
        reg_write(REG_ERRORS, 32'h0000_0004);
        expect_error = -1;
        value = '0;
        spi_transaction(8'hC0, {8'h00, REG_ID}, value);
        reg_expect(REG_ERRORS, 32'd4, "ERRORS after a read with a reserved bit");
        reg_write(REG_ERRORS, 32'h0000_0004);
        reg_expect(REG_ERRORS, 32'd0, "ERRORS cleared");
        expect_error = 0;

        // Short write
        spi_cut = 55;
        reg_write(REG_BIN_CONFIG, 32'h0000_0011);
        spi_cut = 0;
        reg_expect(REG_BIN_CONFIG, 32'h0005_2A5C, "BIN_CONFIG after a 55-bit write");

        // Back to back with spi_cs_n high for exactly 100 ns
        spi_gap_ns = 100;
        for (int i = 0; i < 6; i++) begin
            reg_write(REG_BIN_CONFIG, 32'h0001_0100 + i);
            reg_expect(REG_BIN_CONFIG, 32'h0001_0100 + i, "BIN_CONFIG back to back");
        end
        cal_write(10'd5, 32'hA5C3_9F17);
        cal_write(10'd1023, 32'h1234_5678);
        cal_read(10'd5, entry);
        check_equal("calibration entry 5", entry, 32'hA5C3_9F17);
        cal_read(10'd1023, entry);
        check_equal("calibration entry 1023", entry, 32'h1234_5678);
        spi_gap_ns = -1;

        // Single counts over SPI
        reg_write(REG_BIN_CONFIG, setup_table[1]);
        plain_control = 32'd0;
        clear_histograms();
        calibrate();
        wait_status_clear(STATUS_CLEAR_BUSY, "clear");
        plain_control = setup_table[2];
        reg_write(REG_CONTROL, plain_control);
        send_frames(0, last_frame());
        drain();
        check_hist_reads(0);
        for (int i = 0; i < 6; i++) begin
            logic [15:0] zero_count;
            hist_read(10'd100 + 10'(i), 5'(i * 5), zero_count);
            check_equal("count of an empty cell", {16'd0, zero_count}, 32'd0);
        end
        check_counters();

        // BUSY: a calibration read cut after its address waits for the
        // lanes' read of pair 300, which is almost a frame away.
        blank_frames = 1;
        fork
            begin
                while (blank_frames)
                    send_frame(-1);
            end
            begin
                wait_pair(-1, 0);
                @(posedge pclk);
                wait (driver_pair == 196);
                spi_cut = 30;
                cal_read(10'd600, entry);
                spi_cut = 0;
                expect_busy = 1;
                reg_write(REG_BIN_CONFIG, 32'h0000_7777);
                expect_busy = 0;
                #(6000);
                reg_expect(REG_BIN_CONFIG, setup_table[1], "BIN_CONFIG after a write refused as BUSY");
                blank_frames = 0;
            end
        join
        send_frames(0, -1);

        // Capture in test mode
        test_mode_write(REG_BIN_CONFIG, TEST_MODE_VALUE);
        reg_expect(REG_BIN_CONFIG, TEST_MODE_VALUE, "BIN_CONFIG written in test mode");

        // SOFT_RESET and CLEAR together. In test mode the datapath skips
        // the soft reset, so a clear let through here would sweep in full
        // rather than being cut off in its first cycle.
        test_mode_write(REG_CONTROL, (32'd1 << CONTROL_SOFT_RESET) | (32'd1 << CONTROL_CLEAR));
        expect_error = -1;
        reg_expect(REG_STATUS, 32'd0, "STATUS after SOFT_RESET and CLEAR together");
        expect_error = 1;
        reg_expect(REG_CONTROL, 32'd0, "CONTROL after SOFT_RESET and CLEAR together");
        reg_expect(REG_ERRORS, 32'd2, "ERRORS after SOFT_RESET and CLEAR together");
        reg_write(REG_ERRORS, 32'd2);
        expect_error = -1;
        reg_expect(REG_ERRORS, 32'd0, "ERRORS after W1C");
        expect_error = 0;
    endtask

    // Register write in test mode, where pclk clocks the SPI shifter and
    // only rst_n resets it. The write is shifted in from the first pclk
    // edge after the reset, with spi_cs_n already low.
    task automatic test_mode_write(input logic [7:0] number, input logic [31:0] value);
        spi_out = '0;
        for (int i = 0; i < 8; i++)
            spi_out[16 + i] = number[7 - i];
        for (int i = 0; i < 32; i++)
            spi_out[24 + i] = value[31 - i];
        @(negedge pclk);
        test_mode = 1'b1;
        spi_cs_n  = 1'b0;
        rst_n     = 1'b0;
        #100;
        @(negedge pclk);
        rst_n = 1'b1;
        for (int i = 0; i < 64; i++) begin
            spi_mosi = spi_out[i];
            @(negedge pclk);
        end
        wait_cycles(20);
        @(negedge pclk);
        spi_cs_n  = 1'b1;
        test_mode = 1'b0;
        #200;
    endtask

    // ------------------------------------------------------------------
    // Run: calibration during frames
    // ------------------------------------------------------------------

    task automatic run_calibration();
        logic [31:0] entry;
        start_chip(1'b1);
        fork
            send_frames(0, last_frame());
            begin
                wait_pair(3, 130);
                cal_write(setup_table[3][9:0], setup_table[4]);
                cal_write(setup_table[5][9:0], setup_table[6]);
                expect_error = -1;
                reg_expect(REG_STATUS, (32'd1 << STATUS_CAL_PENDING) | (32'd1 << STATUS_IN_FRAME),
                           "STATUS while a calibration write is pending");
                cal_read(setup_table[3][9:0], entry);
                check_equal("calibration read of the pending entry", entry, setup_table[4]);
                cal_read(setup_table[5][9:0], entry);
                check_equal("calibration read of the refused entry", entry, setup_table[9]);
                wait_pair(8, 100);
                cal_write(setup_table[7][9:0], setup_table[8]);
            end
        join
        drain();
        reg_expect(REG_ERRORS, 32'd1, "ERRORS after the refused calibration write");
        reg_write(REG_ERRORS, 32'd1);
        reg_expect(REG_ERRORS, 32'd0, "ERRORS after W1C");
        expect_error = 0;
        reg_expect(REG_STATUS, 32'd0, "STATUS after the calibration writes");
        check_hist_reads(0);
        check_counters();
    endtask

    // ------------------------------------------------------------------
    // Run: dump during list traffic
    // ------------------------------------------------------------------

    task automatic run_dump_traffic();
        int  dumps_before;
        start_chip(1'b1);
        dumps_before = dumps_done;
        dump_permits = 1;
        fork
            send_frames(0, int'(setup_table[4]) - 1);
            begin
                wait_pair(int'(setup_table[3]), 0);
                reg_write(REG_CONTROL, plain_control | (32'd1 << CONTROL_DUMP));
                reg_expect(REG_STATUS, (32'd1 << STATUS_DUMP_BUSY) | (32'd1 << STATUS_IN_FRAME),
                           "STATUS while the dump runs");
                reg_expect(REG_CONTROL, plain_control | (32'd1 << CONTROL_DUMP), "CONTROL while the dump runs");

                // Repeated command, ignored while the dump runs
                reg_write(REG_CONTROL, plain_control | (32'd1 << CONTROL_DUMP));
            end
        join
        for (int i = 0; i < 120 && dumps_done == dumps_before; i++)
            wait_cycles(1000);
        if (dumps_done == dumps_before)
            fail($sformatf("dump did not finish, %0d words seen", dump_index));
        wait_status_clear(STATUS_DUMP_BUSY, "dump");
        dump_permits = 0;
        wait_cycles(200);
        send_frames(int'(setup_table[4]), last_frame());
        drain();
        reg_expect(REG_STATUS, 32'd0, "STATUS after the dump");
        reg_expect(REG_CONTROL, plain_control, "CONTROL after the dump");
        check_counters();
        check_hist_sample(24);
        $display("dump: %0d records seen, %0d left out", records_seen, records_dropped);

        // Exact dump after the traffic, down to its last word
        dump_exact = 1'b1;
        run_dump();
        wait_cycles(SLEEP_CYCLES);
        stopped_dump();

        // SOFT_RESET with DUMP while no dump runs refuses the dump
        reg_write(REG_CONTROL, plain_control | (32'd1 << CONTROL_DUMP) | (32'd1 << CONTROL_SOFT_RESET));
        wait_cycles(2000);
        expect_error = -1;
        reg_expect(REG_ERRORS, 32'd1 << ERRORS_REFUSED, "ERRORS after SOFT_RESET with DUMP");
        reg_write(REG_ERRORS, 32'd1 << ERRORS_REFUSED);
        expect_error = 0;
        reg_expect(REG_STATUS, 32'd0, "STATUS after SOFT_RESET with DUMP");
        reg_expect(REG_CONTROL, plain_control, "CONTROL after SOFT_RESET with DUMP");
    endtask

    // A dump that is running ignores DUMP written with SOFT_RESET, so no
    // error is set, and the datapath reset stops it part way.
    task automatic stopped_dump();
        int dumps_before;
        int words_at_stop;
        dumps_before = dumps_done;
        dump_permits = 1;
        reg_write(REG_CONTROL, plain_control | (32'd1 << CONTROL_DUMP));
        wait (dump_index > 2000 || dumps_done != dumps_before);
        reg_write(REG_CONTROL, plain_control | (32'd1 << CONTROL_DUMP) | (32'd1 << CONTROL_SOFT_RESET));
        wait_cycles(100);
        words_at_stop = dump_index;
        wait_cycles(1000);
        if (dumps_done != dumps_before || dump_index != words_at_stop || words_at_stop >= DUMP_WORDS)
            fail($sformatf("dump went on after SOFT_RESET, %0d then %0d words", words_at_stop, dump_index));
        dump_active = 1'b0;
        dump_permits = 0;
        reg_expect(REG_ERRORS, 32'd0, "ERRORS after SOFT_RESET with DUMP during a dump");
        reg_expect(REG_STATUS, 32'd0, "STATUS after a dump stopped by SOFT_RESET");
        reg_expect(REG_CONTROL, plain_control, "CONTROL after a dump stopped by SOFT_RESET");
        reg_expect(REG_FRAME_COUNT, 32'd0, "FRAME_COUNT after SOFT_RESET");
        $display("dump stopped by SOFT_RESET after %0d words", words_at_stop);
    endtask

    // ------------------------------------------------------------------
    // Run: clear during full load
    // ------------------------------------------------------------------

    task automatic run_clear();
        start_chip(1'b1);
        fork
            send_frames(0, last_frame());
            begin
                wait_pair(int'(setup_table[3]), 0);
                clear_histograms();
                reg_expect(REG_STATUS, (32'd1 << STATUS_CLEAR_BUSY) | (32'd1 << STATUS_IN_FRAME),
                           "STATUS while the clear runs");
                reg_expect(REG_CONTROL, plain_control | (32'd1 << CONTROL_CLEAR), "CONTROL while the clear runs");
            end
        join
        drain();
        wait_status_clear(STATUS_CLEAR_BUSY, "clear");
        run_dump();
        check_counters();
    endtask

    // ------------------------------------------------------------------
    // Run: large counts and queued updates
    // ------------------------------------------------------------------
    // Set-up words 3 and 4 are the frame entries that start the two dumps
    // during frames. Words 5 to 8 are cells that end above 1,024 counts,
    // as {pixel, bin, count}.

    task automatic dump_during_frames(input int frame);
        int          dumps_before;
        int          step;
        longint      started;
        logic [47:0] entry;
        logic [15:0] count;
        wait_pair(frame, 0);
        dumps_before = dumps_done;
        dump_permits = 1;
        reg_write(REG_CONTROL, plain_control | (32'd1 << CONTROL_DUMP));
        started = cycle;
        reg_expect(REG_CONTROL, plain_control | (32'd1 << CONTROL_DUMP), "CONTROL while the dump runs");

        // Repeated command, ignored while the dump runs
        reg_write(REG_CONTROL, plain_control | (32'd1 << CONTROL_DUMP));

        // Histogram reads take bank slots ahead of the queues
        step = int'(final_table[0]) / 24;
        for (int i = 1; i <= 24 && dumps_done == dumps_before; i++) begin
            entry = final_table[i * step];
            hist_read(entry[46:37], entry[36:32], count);
            check_range($sformatf("count of pixel %0d bin %0d during the dump", entry[46:37], entry[36:32]),
                        longint'(count), 0, longint'(entry[15:0]));
        end

        while (dumps_done == dumps_before && cycle - started < 120000)
            wait_cycles(1);
        if (dumps_done == dumps_before)
            fail($sformatf("dump during frames did not finish, %0d words seen", dump_index));
        $display("dump during frames took %0d cycles", cycle - started);
        wait_status_clear(STATUS_DUMP_BUSY, "dump");
        dump_permits = 0;
    endtask

    task automatic run_counts();
        longint      clear_started;
        logic [31:0] target;
        logic [15:0] count;
        power_on();
        reg_write(REG_BIN_CONFIG, setup_table[1]);
        calibrate();
        plain_control = 32'd0;
        clear_histograms();
        clear_started = cycle;
        plain_control = setup_table[2];
        reg_write(REG_CONTROL, plain_control);
        fork
            send_frames(0, last_frame());
            begin
                // Repeated clear, ignored by the running sweep
                wait_cycles(3000);
                clear_histograms();
                // Each status read returns about 300 cycles after it samples,
                // so the sweep is seen to end up to about 650 cycles late.
                wait_status_clear(STATUS_CLEAR_BUSY, "clear");
                check_range("clear length in cycles", cycle - clear_started, CLEAR_CYCLES - 100, CLEAR_CYCLES + 800);

                dump_during_frames(int'(setup_table[3]));
                dump_during_frames(int'(setup_table[4]));
            end
        join
        drain();

        // Exact counts after the traffic has drained
        dump_exact = 1'b1;
        run_dump();
        for (int i = 5; i <= 8; i++) begin
            target = setup_table[i];
            hist_read(target[30:21], target[20:16], count);
            check_equal($sformatf("count of pixel %0d bin %0d", target[30:21], target[20:16]), {16'd0, count},
                        {16'd0, target[15:0]});
        end
        check_counters();
        $display("counts: %0d counts over %0d frame cycles", dump_sum, last_pair_cycle - first_pair_cycle + 1);
    endtask

    // ------------------------------------------------------------------
    // Run: resets
    // ------------------------------------------------------------------

    task automatic expect_reset_state(input string when);
        reg_expect(REG_CONTROL, 32'd0, {"CONTROL ", when});
        reg_expect(REG_BIN_CONFIG, 32'd0, {"BIN_CONFIG ", when});
        reg_expect(REG_FRAME_COUNT, 32'd0, {"FRAME_COUNT ", when});
        reg_expect(REG_EVENT_COUNT, 32'd0, {"EVENT_COUNT ", when});
        reg_expect(REG_ERRORS, 32'd0, {"ERRORS ", when});
        reg_expect(REG_RAW_FLOOR, 32'd0, {"RAW_FLOOR ", when});
    endtask

    task automatic reconfigure();
        reg_write(REG_BIN_CONFIG, setup_table[1]);
        plain_control = setup_table[2];
        reg_write(REG_CONTROL, plain_control);
    endtask

    // Set-up words 5 to 7 are the pairs at which chip resets cut frames 6,
    // 8 and 10, words 8 and 9 those at which datapath resets cut frames 12
    // and 14, and word 10 the number of events of the sweep frame 16.
    task automatic run_resets();
        logic [31:0] value;
        logic [31:0] entry;
        logic [31:0] frames_seen;
        logic [31:0] events_seen;
        int          first_taken;
        realtime     written;
        start_chip(1'b1);

        // Datapath reset in frame 1
        fork
            send_frames(0, 2);
            begin
                wait_pair(1, 0);
                reg_write(REG_CONTROL, plain_control | (32'd1 << CONTROL_SOFT_RESET));
            end
        join
        wait_cycles(200);
        reg_expect(REG_FRAME_COUNT, setup_table[3], "FRAME_COUNT after the datapath reset");
        reg_expect(REG_EVENT_COUNT, setup_table[4], "EVENT_COUNT after the datapath reset");
        reg_expect(REG_CONTROL, plain_control, "CONTROL kept by the datapath reset");
        reg_expect(REG_BIN_CONFIG, setup_table[1], "BIN_CONFIG kept by the datapath reset");

        // Chip reset in frame 3, then an access at once
        fork
            send_frames(3, 3);
            begin
                wait_pair(3, 200);
                chip_reset(100.0);
                spi_gap_ns = 100;
                reg_expect(REG_ID, ID_VALUE, "ID right after chip reset");
                spi_gap_ns = -1;
            end
        join
        expect_reset_state("after chip reset");
        reconfigure();
        send_frames(4, 4);
        wait_cycles(200);

        // Shifter reset in mid-write
        spi_cut = 30;
        reg_write(REG_BIN_CONFIG, 32'h000F_0BAD);
        spi_cut = 55;
        reg_write(REG_BIN_CONFIG, 32'h000F_0BAD);
        spi_cut = 0;
        spi_gap_ns = 100;
        reg_expect(REG_BIN_CONFIG, setup_table[1], "BIN_CONFIG after cut writes");
        spi_gap_ns = -1;

        // Transaction inside a chip reset
        rst_n = 1'b0;
        #100;
        reset_checks = 1'b1;
        expect_quiet = 1;
        reg_write(REG_BIN_CONFIG, 32'h0000_1234);
        value = '0;
        spi_transaction(8'h80, {8'h00, REG_ID}, value);
        expect_quiet = 0;
        reset_checks = 1'b0;
        rst_n = 1'b1;
        expect_reset_state("after a transaction in chip reset");

        // Chip reset of 100 ns in each step of the request crossing
        spi_gap_ns = 0;
        for (int k = 0; k < 12; k++) begin
            reg_write(REG_BIN_CONFIG, 32'h0000_0100 + k);
            #(2.5 * k);
            chip_reset(100.0);
            reg_expect(REG_BIN_CONFIG, 32'd0, $sformatf("BIN_CONFIG after a reset %0.1f ns into the crossing", 25 + 2.5 * k));
            #100;
            reg_write(REG_BIN_CONFIG, 32'h0000_0200 + k);
            #100;
            reg_expect(REG_BIN_CONFIG, 32'h0000_0200 + k, "BIN_CONFIG written after the reset");
            #100;
        end

        // Datapath and chip reset together
        for (int k = 0; k < 4; k++) begin
            reg_write(REG_CONTROL, 32'd1 << CONTROL_SOFT_RESET);
            #(15 + 40 * k);
            chip_reset(100.0);
            #100;
            reg_expect(REG_CONTROL, 32'd0, "CONTROL after soft and chip reset together");
            #100;
        end

        // Chip reset in each step of a pending read's crossing
        $display("resets: pending reads from %0.1f ns", $realtime);
        for (int k = 0; k < 8; k++) begin
            spi_cut = 30;
            cal_read(10'd77, entry);
            spi_cut = 0;
            #(7.5 * k);
            chip_reset(100.0);
            reg_expect(REG_BIN_CONFIG, 32'd0, $sformatf("BIN_CONFIG after a reset %0.1f ns into a read", 7.5 * k));
            #100;
        end

        // spi_cs_n raised in each step of a write's crossing and held high
        // for its minimum length
        $display("resets: spi_cs_n steps from %0.1f ns", $realtime);
        spi_gap_ns = 100;
        for (int k = 0; k < 12; k++) begin
            spi_tail_ns = 2.5 * (k + 1);
            reg_write(REG_BIN_CONFIG, 32'h0000_0300 + k);
            spi_tail_ns = -1.0;
            reg_expect(REG_BIN_CONFIG, 32'h0000_0300 + k,
                       $sformatf("BIN_CONFIG with spi_cs_n raised %0.1f ns after the last edge", 2.5 * (k + 1)));
        end
        spi_gap_ns = -1;
        reg_write(REG_BIN_CONFIG, 32'd0);
        expect_reset_state("after the reset steps");
        reconfigure();

        // Chip resets with the row buffers full of hits
        $display("resets: full windows from %0.1f ns", $realtime);
        for (int k = 0; k < 3; k++) begin
            fork
                send_frames(6 + 2 * k, 6 + 2 * k);
                begin
                    wait_pair(6 + 2 * k, int'(setup_table[5 + k]));
                    chip_reset(100.0);
                    reg_expect(REG_ID, ID_VALUE, "ID right after a chip reset in mid-frame");
                end
            join
            expect_reset_state("after a chip reset in mid-frame");
            reconfigure();
            send_frames(7 + 2 * k, 7 + 2 * k);
            wait_cycles(100);
        end

        // Datapath resets with the row buffers full of hits
        reg_write(REG_RAW_FLOOR, 32'd5);
        for (int k = 0; k < 2; k++) begin
            fork
                send_frames(12 + 2 * k, 12 + 2 * k);
                begin
                    wait_pair(12 + 2 * k, int'(setup_table[8 + k]) - 284);
                    reg_write(REG_CONTROL, plain_control | (32'd1 << CONTROL_SOFT_RESET));
                end
            join
            reg_expect(REG_RAW_FLOOR, 32'd5, "RAW_FLOOR kept by the datapath reset");

            // Shifter reset in mid-write during the probe frame
            fork
                send_frames(13 + 2 * k, 13 + 2 * k);
                begin
                    spi_cut = 40;
                    reg_write(REG_BIN_CONFIG, 32'h000F_0BAD);
                    spi_cut = 0;
                    spi_gap_ns = 100;
                    reg_expect(REG_BIN_CONFIG, setup_table[1], "BIN_CONFIG after a cut write during frames");
                    spi_gap_ns = -1;
                end
            join
            wait_cycles(100);
        end
        reg_write(REG_RAW_FLOOR, 32'd0);

        // A frame at each step of a sweep across the datapath reset's end
        // is ignored whole while its first pair meets the reset and taken
        // whole after it.
        $display("resets: datapath reset sweep from %0.1f ns", $realtime);
        first_taken = -1;
        for (int k = 0; k < SWEEP_STEPS; k++) begin
            spi_gap_ns = 10;
            reg_write(REG_CONTROL, plain_control | (32'd1 << CONTROL_SOFT_RESET));
            spi_gap_ns = -1;
            written = spi_last_edge;
            #(written + 120.0 + 15.0 * k - $realtime);
            send_frames(16, 16);
            wait_cycles(100);
            reg_read(REG_FRAME_COUNT, frames_seen);
            reg_read(REG_EVENT_COUNT, events_seen);
            if (frames_seen == 32'd1 && events_seen == setup_table[10]) begin
                if (first_taken < 0)
                    first_taken = k;
            end else if (frames_seen == 32'd0 && events_seen == 32'd0) begin
                if (first_taken >= 0)
                    fail($sformatf("frame %0.1f ns after the datapath reset write ignored, one at step %0d taken",
                                   120.0 + 15.0 * k, first_taken));
            end else begin
                fail($sformatf("frame %0.1f ns after the datapath reset write gave %0d frames and %0d events",
                               120.0 + 15.0 * k, frames_seen, events_seen));
            end
        end
        if (first_taken <= 0)
            fail($sformatf("the datapath reset sweep did not cross the reset's end (first frame taken at step %0d)",
                           first_taken));

        // The reset starts no earlier than the write's last edge, and a
        // first pair is sampled at most 15 ns after its step.
        if (first_taken >= 0 && 120.0 + 15.0 * first_taken + 15.0 <= 160.0)
            fail("the datapath reset is shorter than 16 cycles");
        $display("resets: first frame taken %0.1f ns after the datapath reset write", 120.0 + 15.0 * first_taken);

        // Datapath reset, then a frame in its first cycles after it
        reg_write(REG_CONTROL, plain_control | (32'd1 << CONTROL_SOFT_RESET));
        written = spi_last_edge;
        #(written + 250.0 - $realtime);
        send_frames(5, 5);
        drain();
        check_hist_reads(0);
        check_counters();
    endtask

    // ------------------------------------------------------------------
    // Run: memory self-test
    // ------------------------------------------------------------------

    // Frame 0 leaves counts in every bank and a histogram read of each
    // leaves a count word in its read-data register, so a compare enabled
    // out of turn fails. The memories hold no cleared counts yet, so those
    // reads are not checked. Frame 1 follows the calibration and clear that
    // the self-test requires after it.
    task automatic run_mbist();
        logic [31:0] value;
        logic [15:0] count;
        longint      started;
        power_on();
        if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
            fail("mbist_done or mbist_fail not low after reset");
        reg_write(REG_BIN_CONFIG, setup_table[1]);
        calibrate();
        plain_control = setup_table[2];
        reg_write(REG_CONTROL, plain_control);
        send_frames(0, 0);
        wait_cycles(200);
        for (int i = 3; i <= int'(setup_table[0]); i++)
            hist_read(setup_table[i][14:5], setup_table[i][4:0], count);
        plain_control = 32'd0;
        reg_write(REG_CONTROL, plain_control);

        // Start from idle
        wait_cycles(SLEEP_CYCLES);
        reg_write(REG_CONTROL, 32'd1 << CONTROL_MBIST);
        started = cycle;
        $display("FIGURE mbist_start_ns %0d", longint'($realtime));
        reg_read(REG_STATUS, value);
        if (!value[STATUS_MBIST_BUSY])
            fail("MBIST_BUSY not set while the self-test runs");
        reg_read(REG_CONTROL, value);
        if (!value[CONTROL_MBIST])
            fail("CONTROL.MBIST not set while the self-test runs");
        for (int i = 0; i < 100 && mbist_done !== 1'b1; i++)
            wait_cycles(1000);
        if (mbist_done !== 1'b1)
            fail("mbist_done never rose");
        $display("FIGURE mbist_end_ns %0d", longint'($realtime));
        $display("FIGURE mbist_cycles %0d", cycle - started);
        if (mbist_fail !== 1'b0)
            fail("mbist_fail is set");
        wait_cycles(20);
        reg_expect(REG_MBIST_RESULT, 32'd0, "MBIST_RESULT");
        reg_expect(REG_STATUS, 32'd1 << STATUS_MBIST_DONE, "STATUS after the self-test");
        reg_expect(REG_CONTROL, 32'd0, "CONTROL after the self-test");
        if (mbist_done !== 1'b1)
            fail("mbist_done did not stay high");

        // Traffic after the self-test
        calibrate();
        clear_histograms();
        wait_status_clear(STATUS_CLEAR_BUSY, "clear after the self-test");
        plain_control = setup_table[2];
        reg_write(REG_CONTROL, plain_control);
        send_frames(1, 1);
        drain();
        check_hist_reads(0);
        check_counters();
        if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
            fail("mbist_done or mbist_fail changed after the self-test");
    endtask

    // ------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------

    task automatic finish_run();
        $display("FIGURE cycles %0d", cycle);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL with %0d errors", failures);
        $finish;
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        plain_control = 32'd0;
        load_tables();
        $display("test %s seed %0d", test_name, seed);
        case (test_name)
            "workload":    run_workload();
            "idle":        run_idle();
            "partial":     run_partial();
            "random":      run_random();
            "shapes":      run_shapes();
            "spi":         run_spi();
            "calibration": run_calibration();
            "dump":        run_dump_traffic();
            "clear":       run_clear();
            "resets":      run_resets();
            "mbist":       run_mbist();
            "counts":      run_counts();
            default:       fail({"unknown test ", test_name});
        endcase
        finish_run();
    end

    // Watchdog
    initial begin
        #1;
        if (test_name == "counts")
            #11_000_000;
        else
            #8_000_000;
        fail("watchdog: the run did not finish");
        finish_run();
    end

endmodule
