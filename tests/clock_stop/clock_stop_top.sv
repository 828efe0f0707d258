// ----------------------------------------------------------------------
// clock_stop_top.sv
// Group clock stop checks around the chip bench
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module clock_stop_top;

    keta_sfp_tb bench ();

    // ------------------------------------------------------------------
    // Groups and figures
    // ------------------------------------------------------------------

    // Groups in enable bit order: front, bank0 to bank7, output.
    localparam int GROUPS       = 10;
    localparam int OUTPUT_GROUP = GROUPS - 1;

    // A rest begins after REST_CYCLES cycles without a cause for work, half
    // the bench's 300-cycle pause and over twice the 64 cycles in which a
    // frame's counts are complete.
    localparam int REST_CYCLES  = 150;
    localparam int CLEAR_CYCLES = 8192;
    localparam int DUMP_WORDS   = 32768;
    localparam int REPORT_LIMIT = 10;

    localparam logic [25:0] DUMP_HEADER   = 26'h3FF_0001;
    localparam int          CONTROL_LIST  = 1;
    localparam int          CONTROL_SOFT  = 2;
    localparam int          CONTROL_DUMP  = 3;
    localparam int          CONTROL_CLEAR = 4;
    localparam int          CONTROL_MBIST = 5;

    function automatic string group_name(input int group);
        if (group == 0)
            return "front";
        if (group == OUTPUT_GROUP)
            return "output";
        return $sformatf("bank%0d", group - 1);
    endfunction

    // ------------------------------------------------------------------
    // Group clock edges
    // ------------------------------------------------------------------

    wire [GROUPS-1:0] group_clock;

    `include "group_clocks.svh"

    longint edge_count [GROUPS];
    longint edge_judged [GROUPS];

    initial begin
        for (int g = 0; g < GROUPS; g++) begin
            edge_count[g]  = 0;
            edge_judged[g] = 0;
        end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_edge
        always @(posedge group_clock[g])
            edge_count[g]++;
    end

    // ------------------------------------------------------------------
    // CONTROL writes at the SPI pins
    // ------------------------------------------------------------------

    // A write takes effect on its 56th bit. Shorter transactions are lost.
    logic [55:0] spi_word;
    int          spi_bits;
    int          control_writes;
    logic [31:0] control_value;

    initial begin
        spi_word       = '0;
        spi_bits       = 0;
        control_writes = 0;
        control_value  = '0;
    end

    always @(negedge bench.spi_cs_n)
        spi_bits = 0;

    always @(posedge bench.spi_sck) begin
        if (bench.spi_cs_n === 1'b0) begin
            spi_word = {spi_word[54:0], bench.spi_mosi};
            spi_bits++;
            if (spi_bits == 56 && spi_word[55:48] == 8'h00 && spi_word[39:32] == 8'h01) begin
                control_value = spi_word[31:0];
                control_writes++;
            end
        end
    end

    // ------------------------------------------------------------------
    // Rests
    // ------------------------------------------------------------------

    // Port activity is taken on the rising edge, where the pair and SPI
    // pins are stable. Records are taken mid-cycle, as the bench takes them.
    logic pins_busy;
    logic output_pins_busy;

    initial begin
        pins_busy        = 1'b1;
        output_pins_busy = 1'b1;
    end

    always @(posedge bench.pclk) begin
        output_pins_busy = bench.spi_cs_n !== 1'b1 || bench.rst_n !== 1'b1
                        || bench.test_mode !== 1'b0 || bench.scan_en !== 1'b0;
        pins_busy = output_pins_busy || bench.pix_valid !== 1'b0;
    end

    // Every group must sleep after REST_CYCLES quiet cycles at the ports
    // with no command running. The output group must also sleep while list
    // mode is off and no dump or register access is in progress, frames
    // or not.
    int          control_taken;
    logic        list_enable;
    logic        mbist_running;
    logic        mbist_done_low;
    int          clear_left;
    logic        dump_running;
    logic        dump_header_seen;
    int          dump_words_left;
    int          chip_quiet;
    int          output_quiet;
    logic        chip_rest;
    logic        output_rest;
    longint      rest_cycles [GROUPS];
    longint      rest_faults [GROUPS];
    int          rest_reported;

    initial begin
        control_taken    = 0;
        list_enable      = 1'b0;
        mbist_running    = 1'b0;
        mbist_done_low   = 1'b0;
        clear_left       = 0;
        dump_running     = 1'b0;
        dump_header_seen = 1'b0;
        dump_words_left  = 0;
        chip_quiet       = 0;
        output_quiet     = 0;
        chip_rest        = 1'b0;
        output_rest      = 1'b0;
        rest_reported    = 0;
        for (int g = 0; g < GROUPS; g++) begin
            rest_cycles[g] = 0;
            rest_faults[g] = 0;
        end
    end

    task automatic follow_commands();
        logic record;

        // Chip reset
        if (bench.rst_n !== 1'b1) begin
            list_enable   = 1'b0;
            mbist_running = 1'b0;
            clear_left    = 0;
            dump_running  = 1'b0;
        end

        // Register writes
        if (control_writes != control_taken) begin
            control_taken = control_writes;
            list_enable   = control_value[CONTROL_LIST];
            if (control_value[CONTROL_SOFT]) begin
                clear_left   = 0;
                dump_running = 1'b0;
            end
            if (control_value[CONTROL_CLEAR] && clear_left == 0)
                clear_left = CLEAR_CYCLES;
            if (control_value[CONTROL_DUMP] && !dump_running) begin
                dump_running     = 1'b1;
                dump_header_seen = 1'b0;
            end
            if (control_value[CONTROL_MBIST] && !mbist_running) begin
                mbist_running  = 1'b1;
                mbist_done_low = 1'b0;
            end
        end

        // Running commands
        if (clear_left > 0)
            clear_left--;
        if (mbist_running) begin
            if (bench.mbist_done !== 1'b1)
                mbist_done_low = 1'b1;
            else if (mbist_done_low)
                mbist_running = 1'b0;
        end
        record = bench.out_valid === 1'b1;
        if (dump_running && record) begin
            if (!dump_header_seen && bench.out_data == DUMP_HEADER) begin
                dump_header_seen = 1'b1;
                dump_words_left  = DUMP_WORDS;
            end else if (dump_header_seen) begin
                dump_words_left--;
                if (dump_words_left == 0)
                    dump_running = 1'b0;
            end
        end

        // Quiet counts
        if (pins_busy || record || mbist_running || clear_left > 0 || dump_running)
            chip_quiet = 0;
        else if (chip_quiet < REST_CYCLES)
            chip_quiet++;
        if (output_pins_busy || record || list_enable || dump_running)
            output_quiet = 0;
        else if (output_quiet < REST_CYCLES)
            output_quiet++;
        chip_rest   = chip_quiet >= REST_CYCLES;
        output_rest = chip_rest || output_quiet >= REST_CYCLES;
    endtask

    // ------------------------------------------------------------------
    // Enable terms
    // ------------------------------------------------------------------

`ifdef GROUP_TERMS

    `define GROUP_UNIT bench.dut.u_core.u_clock_groups

    // Bank of pixel 32 y + x, which is x[3:1] ^ y[2:0]
    function automatic logic [2:0] bank_of(input logic [9:0] pixel);
        return pixel[3:1] ^ pixel[7:5];
    endfunction

    function automatic logic [GROUPS-1:0] group_terms();
        logic [GROUPS-1:0] terms;
        terms[0] = `GROUP_UNIT.front_due != 7'd0
                || `GROUP_UNIT.pix_valid
                || `GROUP_UNIT.cal_request_next
                || `GROUP_UNIT.mbist_start
                || `GROUP_UNIT.bist_enable[0];
        for (int k = 0; k < 8; k++)
            terms[k + 1] = `GROUP_UNIT.bank_due[k]
                        || `GROUP_UNIT.slot_pending[k]
                        || (`GROUP_UNIT.event_found && bank_of(`GROUP_UNIT.event_pixel) == 3'(k))
                        || (`GROUP_UNIT.hist_request_next && bank_of(`GROUP_UNIT.hist_pixel) == 3'(k))
                        || (`GROUP_UNIT.dump_request_next && bank_of(`GROUP_UNIT.dump_pixel) == 3'(k))
                        || `GROUP_UNIT.clear_start_next
                        || `GROUP_UNIT.mbist_start
                        || `GROUP_UNIT.bist_enable[k + 1];
        terms[OUTPUT_GROUP] = `GROUP_UNIT.output_due
                           || (`GROUP_UNIT.event_found && (`GROUP_UNIT.list_enable || `GROUP_UNIT.request_valid))
                           || `GROUP_UNIT.dump_start_next;
        return terms;
    endfunction

    // A term seen in the cycle that ends at edge t is registered at t and
    // opens the gate for edge t + 1, so each edge is judged against the
    // terms taken two rising edges of pclk before it. Cycles in chip reset
    // or test mode are not judged, since reset sets every enable and test
    // mode opens every gate.
    logic [GROUPS-1:0] terms_now;
    logic [GROUPS-1:0] terms_due;
    logic              terms_now_valid;
    logic              terms_due_valid;
    logic              terms_function;

    initial begin
        terms_now       = '0;
        terms_due       = '0;
        terms_now_valid = 1'b0;
        terms_due_valid = 1'b0;
    end

    always @(posedge bench.pclk) begin
        terms_function  = `GROUP_UNIT.rst_n === 1'b1 && `GROUP_UNIT.test_mode === 1'b0;
        terms_due       = terms_now;
        terms_due_valid = terms_now_valid && terms_function;
        terms_now       = group_terms();
        terms_now_valid = terms_function;
    end

`endif

    longint term_checks [GROUPS];
    longint term_faults [GROUPS];
    int     term_reported;

    initial begin
        term_reported = 0;
        for (int g = 0; g < GROUPS; g++) begin
            term_checks[g] = 0;
            term_faults[g] = 0;
        end
    end

    // ------------------------------------------------------------------
    // Judging each edge
    // ------------------------------------------------------------------

    always @(negedge bench.pclk) begin
        logic  edged;
        string what;
        follow_commands();
        for (int g = 0; g < GROUPS; g++) begin
            edged = edge_count[g] != edge_judged[g];
            edge_judged[g] = edge_count[g];

`ifdef GROUP_TERMS
            if (terms_due_valid) begin
                term_checks[g]++;
                if (edged != terms_due[g]) begin
                    term_faults[g]++;
                    if (term_reported < REPORT_LIMIT) begin
                        term_reported++;
                        if (edged)
                            what = "clocked with no term two edges before";
                        else
                            what = "stopped with a term two edges before";
                        $display("CLOCK_STOP violation terms %0.1f ns %s %s", $realtime, group_name(g), what);
                    end
                end
            end
`endif

            if (g == OUTPUT_GROUP ? output_rest : chip_rest) begin
                rest_cycles[g]++;
                if (edged) begin
                    rest_faults[g]++;
                    if (rest_reported < REPORT_LIMIT) begin
                        rest_reported++;
                        if (chip_rest)
                            what = "clocked at rest";
                        else
                            what = "clocked with list mode off";
                        $display("CLOCK_STOP violation rest %0.1f ns %s %s", $realtime, group_name(g), what);
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------

    final begin
        for (int g = 0; g < GROUPS; g++)
            $display("CLOCK_STOP group %s edges %0d term_checks %0d term_faults %0d rest_cycles %0d rest_faults %0d",
                     group_name(g), edge_count[g], term_checks[g], term_faults[g], rest_cycles[g], rest_faults[g]);
    end

endmodule
