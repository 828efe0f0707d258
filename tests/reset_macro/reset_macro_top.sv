// ----------------------------------------------------------------------
// reset_macro_top.sv
// Chip resets against the memory macro pins
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_macro_top;

    // ------------------------------------------------------------------
    // Figures
    // ------------------------------------------------------------------

    localparam real PERIOD_NS      = 10.0;
    localparam real RESET_NS       = 100.0;    // minimum chip reset
    localparam int  RELEASE_CYCLES = 8;
    localparam int  MACROS         = 9;
    localparam int  WINDOWS        = 33;
    localparam int  REPORT_LIMIT   = 5;

    localparam logic [7:0]  REGISTER_ID         = 8'h00;
    localparam logic [7:0]  REGISTER_CONTROL    = 8'h01;
    localparam logic [7:0]  REGISTER_BIN_CONFIG = 8'h02;
    localparam logic [7:0]  REGISTER_STATUS     = 8'h03;
    localparam logic [31:0] ID_VALUE            = 32'h4B53_5001;
    localparam int          CONTROL_DUMP        = 3;
    localparam int          CONTROL_CLEAR       = 4;
    localparam int          STATUS_CLEAR_BUSY   = 1;
    localparam int          STATUS_CAL_PENDING  = 5;
    localparam logic [25:0] DUMP_HEADER         = 26'h3FF_0001;
    localparam int          DUMP_WORDS          = 32768;

    // Registers with a documented reset value, as {number, value}
    localparam int REGISTERS_KNOWN = 20;
    localparam logic [39:0] RESET_VALUES [REGISTERS_KNOWN] = '{
        {8'h00, ID_VALUE}, {8'h01, 32'd0}, {8'h02, 32'd0}, {8'h03, 32'd0}, {8'h04, 32'd0},
        {8'h05, 32'd0}, {8'h06, 32'd0}, {8'h07, 32'd0}, {8'h08, 32'd0}, {8'h09, 32'd0},
        {8'h0A, 32'd0}, {8'h0B, 32'd0}, {8'h10, 32'd0}, {8'h11, 32'd0}, {8'h12, 32'd0},
        {8'h13, 32'd0}, {8'h14, 32'd0}, {8'h15, 32'd0}, {8'h16, 32'd0}, {8'h17, 32'd0}};

    function automatic string macro_name(input int macro);
        return (macro == 0) ? "cal" : $sformatf("bank%0d", macro - 1);
    endfunction

    function automatic int macro_words(input int macro);
        return (macro == 0) ? 512 : 1024;
    endfunction

    // ------------------------------------------------------------------
    // Chip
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

    `include "spi_master.svh"

    // ------------------------------------------------------------------
    // pclk with stop
    // ------------------------------------------------------------------

    // Edge times are taken before the edge is made, so they are already
    // set when anything that the edge causes is judged.
    realtime rise_time;
    realtime fall_time;
    logic    clock_hold;

    initial begin
        pclk       = 1'b0;
        rise_time  = -1.0;
        fall_time  = -1.0;
        clock_hold = 1'b0;
        forever begin
            #(PERIOD_NS / 2.0);
            if (clock_hold) begin
                wait (!clock_hold);
                #(PERIOD_NS / 2.0);
            end
            if (pclk)
                fall_time = $realtime;
            else
                rise_time = $realtime;
            pclk = !pclk;
        end
    end

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge pclk);
    endtask

    // ------------------------------------------------------------------
    // Macro pins
    // ------------------------------------------------------------------

    typedef struct packed {
        logic        A_CLK;
        logic        A_MEN;
        logic        A_WEN;
        logic        A_REN;
        logic [9:0]  A_ADDR;
        logic [63:0] A_DIN;
        logic        A_DLY;
        logic [63:0] A_BM;
        logic        A_BIST_CLK;
        logic        A_BIST_EN;
        logic        A_BIST_MEN;
        logic        A_BIST_WEN;
        logic        A_BIST_REN;
        logic [9:0]  A_BIST_ADDR;
        logic [63:0] A_BIST_DIN;
        logic [63:0] A_BIST_BM;
    } macro_pins_t;

    macro_pins_t macro_pins [MACROS];

    // The run script writes the pin assignments and the model access
    // tasks, with the macro paths of the RTL or the netlist.
    `include "macro_probes.svh"

    function automatic string changed_pin(input macro_pins_t old_pins, input macro_pins_t new_pins);
        macro_pins_t diff;
        diff = old_pins ^ new_pins;
        if (diff.A_CLK)       return "A_CLK";
        if (diff.A_MEN)       return "A_MEN";
        if (diff.A_WEN)       return "A_WEN";
        if (diff.A_REN)       return "A_REN";
        for (int i = 0; i < 10; i++)
            if (diff.A_ADDR[i]) return $sformatf("A_ADDR[%0d]", i);
        for (int i = 0; i < 64; i++)
            if (diff.A_DIN[i]) return $sformatf("A_DIN[%0d]", i);
        if (diff.A_DLY)       return "A_DLY";
        for (int i = 0; i < 64; i++)
            if (diff.A_BM[i]) return $sformatf("A_BM[%0d]", i);
        if (diff.A_BIST_CLK)  return "A_BIST_CLK";
        if (diff.A_BIST_EN)   return "A_BIST_EN";
        if (diff.A_BIST_MEN)  return "A_BIST_MEN";
        if (diff.A_BIST_WEN)  return "A_BIST_WEN";
        if (diff.A_BIST_REN)  return "A_BIST_REN";
        for (int i = 0; i < 10; i++)
            if (diff.A_BIST_ADDR[i]) return $sformatf("A_BIST_ADDR[%0d]", i);
        for (int i = 0; i < 64; i++)
            if (diff.A_BIST_DIN[i]) return $sformatf("A_BIST_DIN[%0d]", i);
        for (int i = 0; i < 64; i++)
            if (diff.A_BIST_BM[i]) return $sformatf("A_BIST_BM[%0d]", i);
        return "none";
    endfunction

    // A write that the pins set up for the next clock edge, as the
    // macro model takes it
    function automatic logic write_set_up(input macro_pins_t pins);
        return pins.A_BIST_EN ? (pins.A_BIST_MEN && pins.A_BIST_WEN) : (pins.A_MEN && pins.A_WEN);
    endfunction

    function automatic logic bank_write_set_up();
        logic any;
        any = 1'b0;
        for (int m = 1; m < MACROS; m++)
            any |= write_set_up(macro_pins[m]);
        return any;
    endfunction

    // ------------------------------------------------------------------
    // Pin changes
    // ------------------------------------------------------------------

    // Window 0 runs from power-on to the first reset, window n from reset
    // n to the next. Clock pins may rise only with pclk rising and fall
    // only with pclk falling, and every other input may change only at a
    // time at which pclk rises.
    logic   watching;
    int     window;
    longint pin_changes     [WINDOWS];
    longint pin_faults      [WINDOWS];
    int     first_macro     [WINDOWS];
    logic   late_macros     [WINDOWS][MACROS];
    string  first_pin       [WINDOWS];
    real    first_time      [WINDOWS];
    event   cal_write_ahead;

    initial begin
        watching = 1'b0;
        window   = 0;
        for (int w = 0; w < WINDOWS; w++) begin
            pin_changes[w] = 0;
            pin_faults[w]  = 0;
            first_macro[w] = -1;
            first_pin[w]   = "";
            first_time[w]  = 0.0;
            for (int m = 0; m < MACROS; m++)
                late_macros[w][m] = 1'b0;
        end
    end

    function automatic void judge_change(input int macro, input macro_pins_t old_pins, input macro_pins_t new_pins);
        macro_pins_t old_data;
        macro_pins_t new_data;
        logic        late;
        string       pin;
        late = 1'b0;
        pin  = "";
        if (old_pins.A_CLK != new_pins.A_CLK
            && $realtime != (new_pins.A_CLK ? rise_time : fall_time)) begin
            late = 1'b1;
            pin  = new_pins.A_CLK ? "A_CLK rising" : "A_CLK falling";
        end else if (old_pins.A_BIST_CLK != new_pins.A_BIST_CLK
                     && $realtime != (new_pins.A_BIST_CLK ? rise_time : fall_time)) begin
            late = 1'b1;
            pin  = new_pins.A_BIST_CLK ? "A_BIST_CLK rising" : "A_BIST_CLK falling";
        end else begin
            old_data = old_pins;
            new_data = new_pins;
            old_data.A_CLK      = 1'b0;
            new_data.A_CLK      = 1'b0;
            old_data.A_BIST_CLK = 1'b0;
            new_data.A_BIST_CLK = 1'b0;
            if (old_data != new_data && $realtime != rise_time) begin
                late = 1'b1;
                pin  = changed_pin(old_data, new_data);
            end
        end
        pin_changes[window]++;
        if (late) begin
            pin_faults[window]++;
            late_macros[window][macro] = 1'b1;
            if (first_macro[window] < 0) begin
                first_macro[window] = macro;
                first_pin[window]   = pin;
                first_time[window]  = $realtime;
            end
        end
    endfunction

    // Writes taken at each macro's clock edge, with the pins as they were
    // set up before the edge
    longint writes_seen [MACROS];

    for (genvar g = 0; g < MACROS; g++) begin : g_watch
        macro_pins_t seen;

        initial begin
            seen = '0;
            writes_seen[g] = 0;
        end

        always @(macro_pins[g]) begin
            if (watching)
                judge_change(g, seen, macro_pins[g]);
            if (g == 0 && write_set_up(macro_pins[g]) && !write_set_up(seen))
                -> cal_write_ahead;
            seen = macro_pins[g];
        end

        always @(posedge macro_pins[g].A_CLK or posedge macro_pins[g].A_BIST_CLK) begin
            if (write_set_up(seen))
                writes_seen[g]++;
        end
    end

    // ------------------------------------------------------------------
    // Fault counts
    // ------------------------------------------------------------------

    int run_faults;
    int memory_faults;
    int register_faults;

    initial begin
        run_faults      = 0;
        memory_faults   = 0;
        register_faults = 0;
    end

    // ------------------------------------------------------------------
    // Frames of the full-load workload
    // ------------------------------------------------------------------

    // Hits on alternate pixels of alternate rows, with a random phase and
    // random heights in each frame, give one update every two cycles.
    logic frames_on;
    int   frame_pair;

    initial begin
        frames_on  = 1'b0;
        frame_pair = -1;
    end

    task automatic send_frames();
        logic [13:0] raw [2];
        int          column;
        int          row;
        while (frames_on) begin
            column = $urandom_range(0, 1);
            row    = $urandom_range(0, 1);
            for (int n = 0; n < 512 && frames_on; n++) begin
                for (int k = 0; k < 2; k++) begin
                    int p;
                    p = 2 * n + k;
                    raw[k] = 14'd0;
                    if ((p % 32) % 2 == column && (p / 32) % 2 == row)
                        raw[k] = 14'(400 + ($urandom() & 32'h1FFF));
                end
                @(negedge pclk);
                if (!frames_on)
                    break;
                pix_valid  = 1'b1;
                pix_sof    = (n == 0);
                pix_a      = raw[0];
                pix_b      = raw[1];
                frame_pair = n;
            end
        end
        pix_valid  = 1'b0;
        pix_sof    = 1'b0;
        pix_a      = '0;
        pix_b      = '0;
        frame_pair = -1;
    endtask

    // ------------------------------------------------------------------
    // Reset and what was due
    // ------------------------------------------------------------------

    // At the reset each macro keeps the word that its model holds, or
    // takes whole the write that its pins had set up for the next edge.
    logic [63:0] snapshot      [MACROS][1024];
    logic        due_valid     [MACROS];
    logic [9:0]  due_address   [MACROS];
    logic [63:0] due_data      [MACROS];
    logic [63:0] due_mask      [MACROS];
    logic        corrupt;
    int          resets_done;
    int          resets_due_bank;
    int          resets_due_cal;
    int          resets_near_edge;

    initial begin
        corrupt          = $test$plusargs("corrupt");
        resets_done      = 0;
        resets_due_bank  = 0;
        resets_due_cal   = 0;
        resets_near_edge = 0;
    end

    function automatic void take_snapshot();
        for (int m = 0; m < MACROS; m++) begin
            for (int w = 0; w < macro_words(m); w++)
                snapshot[m][w] = model_word(m, w);
            due_valid[m] = write_set_up(macro_pins[m]);
            if (macro_pins[m].A_BIST_EN) begin
                due_address[m] = macro_pins[m].A_BIST_ADDR;
                due_data[m]    = macro_pins[m].A_BIST_DIN;
                due_mask[m]    = macro_pins[m].A_BIST_BM;
            end else begin
                due_address[m] = macro_pins[m].A_ADDR;
                due_data[m]    = macro_pins[m].A_DIN;
                due_mask[m]    = macro_pins[m].A_BM;
            end
            if (m == 0)
                due_address[m][9] = 1'b0;
        end
    endfunction

    function automatic string due_list();
        string list;
        list = "";
        for (int m = 0; m < MACROS; m++)
            if (due_valid[m])
                list = {list, (list == "") ? "" : ",", macro_name(m)};
        return (list == "") ? "none" : list;
    endfunction

    // The snapshot and the due writes are taken in the same time step as
    // rst_n falls, ahead of anything that the reset changes.
    task automatic assert_reset(input string how, input real length_ns);
        real  before_edge;
        logic bank_due;
        take_snapshot();
        resets_done++;
        window = resets_done;
        if (spi_cs_n !== 1'b1) begin
            $display("RESET_MACRO select window %0d spi_cs_n is %b at the reset", window, spi_cs_n);
            run_faults++;
        end
        before_edge = clock_hold ? -1.0 : rise_time + PERIOD_NS - $realtime;
        bank_due = 1'b0;
        for (int m = 1; m < MACROS; m++)
            bank_due |= due_valid[m];
        if (bank_due)
            resets_due_bank++;
        if (due_valid[0])
            resets_due_cal++;
        if (before_edge > 0.0 && before_edge < 1.0)
            resets_near_edge++;
        $display("RESET_MACRO reset %0d %s at %0.3f ns before_edge %0.3f ns length %0.1f ns due %s",
                 resets_done, how, $realtime, before_edge, length_ns, due_list());
        rst_n = 1'b0;
        frames_on = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Dump capture
    // ------------------------------------------------------------------

    // Pixel (x, y) is in bank x[3:1] ^ y[2:0], word {y, x[4], x[0],
    // bin[4:2]}, lane bin[1:0], as the interface datasheet gives it. Lane
    // n is taken to be bits 16 n + 15 to 16 n, which the read-back before
    // the first reset confirms against the models.
    logic [63:0] read_words [MACROS][1024];
    logic        dump_armed;
    logic        dump_header_seen;
    int          dump_count;
    int          dump_faults;

    initial begin
        dump_armed       = 1'b0;
        dump_header_seen = 1'b0;
        dump_count       = 0;
        dump_faults      = 0;
    end

    always @(negedge out_clk) begin
        if (dump_armed && out_valid === 1'b1) begin
            if (!dump_header_seen) begin
                if (out_data == DUMP_HEADER)
                    dump_header_seen = 1'b1;
                else
                    dump_faults++;
            end else if (dump_count < DUMP_WORDS) begin
                int pixel;
                int bin;
                int x;
                int y;
                int bank;
                int word;
                pixel = dump_count / 32;
                bin   = dump_count % 32;
                x     = pixel % 32;
                y     = pixel / 32;
                bank  = ((x >> 1) & 7) ^ (y & 7);
                word  = (y << 5) | (((x >> 4) & 1) << 4) | ((x & 1) << 3) | (bin >> 2);
                if (int'(out_data[25:16]) != pixel)
                    dump_faults++;
                read_words[1 + bank][word][16 * (bin % 4) +: 16] = out_data[15:0];
                dump_count++;
            end
        end
    end

    task automatic dump_histograms();
        dump_header_seen = 1'b0;
        dump_count       = 0;
        dump_armed       = 1'b1;
        register_write(REGISTER_CONTROL, 32'd1 << CONTROL_DUMP);
        for (int i = 0; i < 200 && dump_count < DUMP_WORDS; i++)
            wait_cycles(500);
        wait_cycles(20);
        dump_armed = 1'b0;
        if (dump_count != DUMP_WORDS || dump_faults != 0) begin
            $display("RESET_MACRO dump window %0d words %0d faults %0d", window, dump_count, dump_faults);
            run_faults++;
        end
        dump_faults = 0;
    endtask

    // ------------------------------------------------------------------
    // Calibration read-back
    // ------------------------------------------------------------------

    // Word n of the calibration memory holds pair n. The even pixel is
    // taken to be in bits 31:0, which the read-back before the first reset
    // confirms against the model.
    task automatic read_calibration();
        logic [31:0] entry;
        for (int p = 0; p < 1024; p++) begin
            spi_transaction(8'h90, 16'(p), 112, 32'd0, entry);
            read_words[0][p / 2][32 * (p % 2) +: 32] = entry;
        end
    endtask

    // ------------------------------------------------------------------
    // Memory judgement
    // ------------------------------------------------------------------

    task automatic judge_memories();
        logic [63:0] kept;
        logic [63:0] taken;
        int          kept_words;
        int          taken_words;
        int          changed_words;
        int          shown;
        for (int m = 0; m < MACROS; m++) begin
            kept_words    = 0;
            taken_words   = 0;
            changed_words = 0;
            shown         = 0;
            for (int w = 0; w < macro_words(m); w++) begin
                kept  = snapshot[m][w];
                taken = (kept & ~due_mask[m]) | (due_data[m] & due_mask[m]);
                if (read_words[m][w] === kept) begin
                    kept_words++;
                end else if (due_valid[m] && int'(due_address[m]) == w && read_words[m][w] === taken) begin
                    taken_words++;
                end else begin
                    changed_words++;
                    if (shown < REPORT_LIMIT) begin
                        shown++;
                        $display("RESET_MACRO word window %0d %s %0d read 0x%016x kept 0x%016x due %s",
                                 window, macro_name(m), w, read_words[m][w], kept,
                                 (due_valid[m] && int'(due_address[m]) == w) ? $sformatf("0x%016x", taken) : "none");
                    end
                end
            end
            memory_faults += changed_words;
            $display("RESET_MACRO memory window %0d %s kept %0d took %0d changed %0d",
                     window, macro_name(m), kept_words, taken_words, changed_words);
        end
    endtask

    task automatic check_reset_values();
        logic [31:0] value;
        for (int i = 0; i < REGISTERS_KNOWN; i++) begin
            register_read(RESET_VALUES[i][39:32], value);
            if (value !== RESET_VALUES[i][31:0]) begin
                register_faults++;
                $display("RESET_MACRO register window %0d 0x%02x read 0x%08x reset value 0x%08x",
                         window, RESET_VALUES[i][39:32], value, RESET_VALUES[i][31:0]);
            end
        end
    endtask

    // The read-back starts with no frames and ENABLE low, so no update or
    // calibration write can land while it runs. With +corrupt one bit of
    // one word is flipped in a macro model first, which the judgement must
    // report.
    task automatic read_back(input string why);
        int macro;
        int word;
        if (corrupt) begin
            macro = $urandom_range(0, MACROS - 1);
            word  = $urandom_range(0, macro_words(macro) - 1);
            model_write(macro, word, model_word(macro, word) ^ (64'd1 << $urandom_range(0, 63)));
            $display("RESET_MACRO corrupt window %0d %s word %0d", window, macro_name(macro), word);
        end
        dump_histograms();
        read_calibration();
        judge_memories();
        $display("RESET_MACRO read_back window %0d %s", window, why);
    endtask

    // ------------------------------------------------------------------
    // Set-up
    // ------------------------------------------------------------------

    logic [31:0] setup_table [0:15];
    logic [47:0] cal_table   [0:1024];
    logic [31:0] bin_config;
    logic [31:0] control_run;

    task automatic configure();
        register_write(REGISTER_BIN_CONFIG, bin_config);
        register_write(REGISTER_CONTROL, control_run);
    endtask

    // spi_cs_n and rst_n each give an edge, so that every asynchronous
    // reset acts on flops that start from the simulator's initial state.
    task automatic power_on();
        #1;
        spi_cs_n = 1'b0;
        #1;
        spi_cs_n = 1'b1;
        #1;
        rst_n = 1'b0;
        #(2.0 * RESET_NS);
        rst_n = 1'b1;
        wait_cycles(RELEASE_CYCLES);
        watching = 1'b1;
    endtask

    // The workload's calibration covers all 1,024 pixels. Every entry is
    // read back and checked against the table once.
    task automatic load_chip();
        logic [31:0] value;
        logic [31:0] entry;
        int          wrong;
        register_write(REGISTER_CONTROL, 32'd1 << CONTROL_CLEAR);
        for (int i = 1; i <= int'(cal_table[0]); i++)
            spi_transaction(8'h10, {6'd0, cal_table[i][41:32]}, 0, cal_table[i][31:0], value);
        value = 32'd1 << STATUS_CLEAR_BUSY;
        for (int i = 0; i < 400 && value[STATUS_CLEAR_BUSY] !== 1'b0; i++)
            register_read(REGISTER_STATUS, value);
        if (value[STATUS_CLEAR_BUSY] !== 1'b0) begin
            $display("RESET_MACRO clear never ended");
            run_faults++;
        end
        configure();
        wrong = 0;
        for (int i = 1; i <= int'(cal_table[0]); i++) begin
            spi_transaction(8'h90, {6'd0, cal_table[i][41:32]}, 112, 32'd0, entry);
            if (entry !== cal_table[i][31:0])
                wrong++;
        end
        $display("RESET_MACRO calibration loaded %0d entries wrong %0d", cal_table[0], wrong);
        run_faults += wrong;
    endtask

    // ------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------

    task automatic run_frames(input int cycles);
        frames_on = 1'b1;
        fork
            send_frames();
        join_none
        wait_cycles(cycles);
    endtask

    task automatic after_reset();
        wait_cycles(RELEASE_CYCLES);
        check_reset_values();
        read_back("after reset");
        configure();
    endtask

    // Frames without a reset, drained, then read back against the models
    task automatic baseline();
        run_frames(1500);
        frames_on = 1'b0;
        wait_cycles(400);
        take_snapshot();
        for (int m = 0; m < MACROS; m++)
            due_valid[m] = 1'b0;
        read_back("without reset");
        configure();
    endtask

    // Reset points inside the pclk cycle. Every third one is less than a
    // nanosecond before the next rising edge, and every second one is in a
    // cycle at whose end some bank writes.
    task automatic run_load(input int resets);
        int delay_ps;
        for (int k = 0; k < resets; k++) begin
            run_frames($urandom_range(700, 1500));
            for (int tries = 0; tries < 50; tries++) begin
                @(posedge pclk);
                delay_ps = (k % 3 == 0) ? $urandom_range(9001, 9999) : $urandom_range(1, 9999);
                #(delay_ps / 1000.0);
                if (k % 2 == 1 || bank_write_set_up())
                    break;
            end
            assert_reset("load", RESET_NS + $urandom_range(0, 50));
            after_reset();
        end
    endtask

    // A calibration write is given for a pixel whose pair comes about 440
    // cycles after the write takes effect on its 56th bit, 2,830 ns after
    // spi_cs_n falls, so that it stays pending past the STATUS read that
    // confirms it. Even resets fall while it is pending, odd ones inside
    // the cycle at whose end it lands.
    task automatic run_pending(input int resets);
        logic [31:0] value;
        logic [31:0] entry;
        int          pair;
        int          pixel;
        longint      landed;
        for (int k = 0; k < resets; k++) begin
            run_frames($urandom_range(700, 1500));
            pair  = (frame_pair + 283 + 440) % 512;
            pixel = 2 * pair + $urandom_range(0, 1);
            entry = {12'($urandom_range(0, 255)), 12'($urandom_range(800, 1300)), 8'($urandom_range(4, 60))};
            landed = writes_seen[0];
            spi_transaction(8'h10, 16'(pixel), 0, entry, value);
            register_read(REGISTER_STATUS, value);
            if (!value[STATUS_CAL_PENDING] || writes_seen[0] != landed) begin
                $display("RESET_MACRO pending window %0d calibration write of pixel %0d not pending (STATUS 0x%08x)",
                         window, pixel, value);
                run_faults++;
            end
            if (k % 2 == 0) begin
                wait_cycles($urandom_range(1, 20));
                #($urandom_range(1, 9999) / 1000.0);
            end else begin
                // The inner fork keeps disable fork off the frame driver
                fork
                    begin
                        fork
                            @(cal_write_ahead);
                            wait_cycles(1100);
                        join_any
                        disable fork;
                    end
                join
                #(((k % 4 == 1) ? $urandom_range(9001, 9999) : $urandom_range(1, 9999)) / 1000.0);
            end
            assert_reset((writes_seen[0] == landed) ? "pending" : "landed", RESET_NS + $urandom_range(0, 50));
            after_reset();
        end
    endtask

    // pclk is stopped high after a rising edge, then low after a falling
    // edge, and restarted after the reset.
    task automatic run_stopped(input int resets);
        for (int k = 0; k < resets; k++) begin
            run_frames($urandom_range(700, 1500));
            if (k % 2 == 0)
                @(posedge pclk);
            else
                @(negedge pclk);
            clock_hold = 1'b1;
            #(20.0 + $urandom_range(0, 4000) / 1000.0);
            assert_reset(pclk ? "stopped_high" : "stopped_low", RESET_NS + $urandom_range(0, 50));
            #(20.0 + $urandom_range(0, 30));
            clock_hold = 1'b0;
            after_reset();
        end
    endtask

    // ------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------

    string run_name;
    int    seed;
    int    resets;

    initial begin
        pix_valid = 1'b0;
        pix_sof   = 1'b0;
        pix_a     = '0;
        pix_b     = '0;
        spi_sck   = 1'b0;
        spi_cs_n  = 1'b1;
        spi_mosi  = 1'b0;
        rst_n     = 1'b1;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        if (!$value$plusargs("run=%s", run_name))
            run_name = "load";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("resets=%d", resets))
            resets = 6;
        if (resets > WINDOWS - 1)
            resets = WINDOWS - 1;
        void'($urandom(seed));
        $readmemh("tests/cases/workload/setup.hex", setup_table);
        $readmemh("tests/cases/workload/cal.hex", cal_table);
        bin_config  = setup_table[1];
        control_run = setup_table[2];
        $display("RESET_MACRO run %s seed %0d resets %0d", run_name, seed, resets);
        for (int m = 0; m < MACROS; m++)
            $display("RESET_MACRO macro %0d %s words %0d", m, macro_name(m), macro_words(m));

        power_on();
        load_chip();
        baseline();
        case (run_name)
            "load":    run_load(resets);
            "pending": run_pending(resets);
            "stopped": run_stopped(resets);
            default:   $display("RESET_MACRO unknown run %s", run_name);
        endcase

        for (int w = 0; w <= resets_done; w++) begin
            string macros;
            macros = "";
            for (int m = 0; m < MACROS; m++)
                if (late_macros[w][m])
                    macros = {macros, (macros == "") ? "" : ",", macro_name(m)};
            $display("RESET_MACRO pins window %0d changes %0d late %0d macros %s first %s %s %0.3f",
                     w, pin_changes[w], pin_faults[w], (macros == "") ? "-" : macros,
                     (first_macro[w] < 0) ? "-" : macro_name(first_macro[w]),
                     (first_macro[w] < 0) ? "-" : first_pin[w], first_time[w]);
        end
        for (int m = 0; m < MACROS; m++)
            $display("RESET_MACRO writes %s %0d", macro_name(m), writes_seen[m]);
        $display("RESET_MACRO totals resets %0d due_bank %0d due_cal %0d near_edge %0d run_faults %0d register_faults %0d memory_faults %0d refused %0d",
                 resets_done, resets_due_bank, resets_due_cal, resets_near_edge,
                 run_faults, register_faults, memory_faults, spi_refused);
        $display("RESET_MACRO end %0.1f ns", $realtime);
        $finish;
    end

endmodule
