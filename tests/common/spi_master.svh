// ----------------------------------------------------------------------
// spi_master.svh
// SPI master tasks for the project's own benches
// ----------------------------------------------------------------------

// Included inside a bench module that drives spi_cs_n, spi_sck and
// spi_mosi and reads spi_miso. Mode 0 at 20 MHz, most significant bit
// first. MISO is sampled just before each rising edge of spi_sck, which is
// the value that a master takes on that edge.

int spi_refused = 0;

task automatic spi_transaction(input logic [7:0] command, input logic [15:0] address,
                               input int dummy_bits, input logic [31:0] write_data,
                               output logic [31:0] read_data);
    /* verilator lint_off ASCRANGE */
    logic [0:175] outgoing;
    logic [0:175] incoming;
    /* verilator lint_on ASCRANGE */
    int           data_start;
    int           bits;
    data_start = command[7] ? 24 + dummy_bits : 24;
    bits       = data_start + 32;
    outgoing   = '0;
    outgoing[0:7]  = command;
    outgoing[8:23] = address;
    if (!command[7]) begin
        outgoing[24:55] = write_data;
    end
    spi_cs_n = 1'b0;
    #30;
    for (int i = 0; i < bits; i++) begin
        spi_mosi = outgoing[i];
        #25;
        incoming[i] = spi_miso;
        spi_sck = 1'b1;
        #25;
        spi_sck = 1'b0;
    end
    #25;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #200;
    if (incoming[3] !== 1'b0 || incoming[4] !== 1'b0) begin
        spi_refused++;
        $display("ERROR SPI command 0x%02x address 0x%04x refused: BUSY %b NOT_READY %b",
                 command, address, incoming[3], incoming[4]);
    end
    read_data = incoming[data_start +: 32];
endtask

task automatic register_write(input logic [7:0] number, input logic [31:0] value);
    logic [31:0] unused;
    spi_transaction(8'h00, {8'h00, number}, 0, value, unused);
endtask

task automatic register_read(input logic [7:0] number, output logic [31:0] value);
    spi_transaction(8'h80, {8'h00, number}, 8, 32'd0, value);
endtask
