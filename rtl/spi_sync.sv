// ----------------------------------------------------------------------
// spi_sync.sv
// SPI request and acknowledge handshake between clocks
// ----------------------------------------------------------------------

module spi_sync (
    input  wire         spi_clock,
    input  wire         spi_rst_n,
    input  wire         spi_cs_n,
    input  wire         test_mode,
    input  wire         handover,
    input  wire         handover_write,
    input  wire  [1:0]  handover_space,
    input  wire         handover_reserved,
    input  wire  [15:0] handover_address,
    input  wire  [31:0] handover_data,
    output wire         pending,
    output logic [31:0] read_data,

    input  wire         pclk,
    input  wire         rst_n,
    output logic        request_valid,
    output logic        request_write,
    output logic [1:0]  request_space,
    output logic        request_reserved,
    output logic [15:0] request_address,
    output logic [31:0] request_data,
    input  wire         response_valid,
    input  wire  [31:0] response_data
);

    logic        request_toggle;
    logic        held_write;
    logic [1:0]  held_space;
    logic        held_reserved;
    logic [15:0] held_address;
    logic [31:0] held_data;
    logic        acknowledge_toggle;
    logic        acknowledge_synced;
    logic        request_synced;
    logic        request_seen;

    wire         request_new = request_synced != request_seen;

    // ------------------------------------------------------------------
    // Sending side, spi_clock
    // ------------------------------------------------------------------

    // These flops are on the chip reset alone. Raising spi_cs_n right
    // after the last bit must not clear a request that is still crossing.
    always_ff @(posedge spi_clock or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            request_toggle <= 1'b0;
            held_write     <= 1'b0;
            held_space     <= '0;
            held_reserved  <= 1'b0;
            held_address   <= '0;
            held_data      <= '0;
        end else if (handover) begin
            request_toggle <= !request_toggle;
            held_write     <= handover_write;
            held_space     <= handover_space;
            held_reserved  <= handover_reserved;
            held_address   <= handover_address;
            held_data      <= handover_data;
        end
    end

    sync_2ff u_sync_acknowledge (
        .clock    (spi_clock),
        .reset_n  (spi_rst_n),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_synced)
    );

    assign pending = request_toggle != acknowledge_synced;

    // spi_clock does not run while spi_cs_n is high, and rst_n may change
    // only then, so its release here needs no synchronizer.
    assert property (@(posedge spi_rst_n) test_mode || spi_cs_n);

    // spi_sck rises only while spi_cs_n is low, so nothing that spi_cs_n
    // clears is taken by an edge of spi_sck after it rises.
    assert property (@(posedge spi_clock) test_mode || !spi_cs_n);

    // ------------------------------------------------------------------
    // Receiving side, pclk
    // ------------------------------------------------------------------

    sync_2ff u_sync_request (
        .clock    (pclk),
        .reset_n  (rst_n),
        .data_in  (request_toggle),
        .data_out (request_synced)
    );

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen  <= 1'b0;
            request_valid <= 1'b0;
        end else if (request_new || request_valid) begin
            request_seen  <= request_synced;
            request_valid <= request_new;
        end
    end

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            request_write    <= 1'b0;
            request_space    <= '0;
            request_reserved <= 1'b0;
            request_address  <= '0;
            request_data     <= '0;
        end else if (request_new) begin
            request_write    <= held_write;
            request_space    <= held_space;
            request_reserved <= held_reserved;
            request_address  <= held_address;
            request_data     <= held_data;
        end
    end

    // ------------------------------------------------------------------
    // Response and acknowledge
    // ------------------------------------------------------------------

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge_toggle <= 1'b0;
            read_data          <= '0;
        end else if (response_valid) begin
            acknowledge_toggle <= !acknowledge_toggle;
            read_data          <= response_data;
        end
    end

endmodule
