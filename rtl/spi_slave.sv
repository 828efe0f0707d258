// ----------------------------------------------------------------------
// spi_slave.sv
// SPI mode 0 shifter and command decode
// ----------------------------------------------------------------------

module spi_slave (
    input  wire         spi_clock,
    input  wire         spi_rst_n,
    input  wire         shifter_rst_n,
    input  wire         spi_mosi,
    output logic        spi_miso,
    input  wire         chip_ready,
    input  wire         error_flag,
    input  wire         pending,
    input  wire  [31:0] read_data,
    output wire         handover,
    output wire         handover_write,
    output wire  [1:0]  handover_space,
    output wire         handover_reserved,
    output wire  [15:0] handover_address,
    output wire  [31:0] handover_data
);

    // ------------------------------------------------------------------
    // Transaction positions (bit counter before the edge)
    // ------------------------------------------------------------------

    localparam logic [7:0] COUNT_BUSY         = 8'd2;
    localparam logic [7:0] COUNT_NOT_READY    = 8'd3;
    localparam logic [7:0] COUNT_ERROR        = 8'd4;
    localparam logic [7:0] COUNT_STATUS_END   = 8'd5;
    localparam logic [7:0] COUNT_COMMAND      = 8'd7;
    localparam logic [7:0] COUNT_ADDRESS      = 8'd23;
    localparam logic [7:0] COUNT_WRITE        = 8'd55;
    localparam logic [7:0] COUNT_LOAD_SHORT   = 8'd30;
    localparam logic [7:0] COUNT_LOAD_LONG    = 8'd134;
    localparam logic [7:0] COUNT_LAST         = 8'd255;

    logic        bit_seen;
    logic [7:0]  bit_count;
    logic [31:0] shift_data;
    logic [7:0]  command;
    logic [15:0] address;
    logic        busy_status;
    logic        not_ready_status;
    logic        ready_synced;
    logic        error_synced;

    // Decode from the position within this transaction. Before its first
    // edge the shifter still holds the previous transaction's state.
    wire [7:0]   position  = bit_seen ? bit_count : 8'd0;
    wire         reading   = command[7];
    wire [7:0]   load_count = (command[5:4] == 2'd1) ? COUNT_LOAD_LONG : COUNT_LOAD_SHORT;
    wire         refused   = busy_status || not_ready_status;

    wire         at_busy    = position  == COUNT_BUSY;
    wire         at_command = position  == COUNT_COMMAND;
    wire         at_address = position  == COUNT_ADDRESS;
    wire         at_write   = position  == COUNT_WRITE;
    wire         at_load    = reading && position == load_count;
    wire         status_window = position >= COUNT_BUSY && position <= COUNT_STATUS_END;
    wire         sending    = reading && position > load_count && position <= load_count + 8'd33;
    wire         receiving  = position <= COUNT_ADDRESS || (!reading && position <= COUNT_WRITE);

    // ------------------------------------------------------------------
    // Status synchronizers
    // ------------------------------------------------------------------

    sync_2ff u_sync_ready (
        .clock    (spi_clock),
        .reset_n  (spi_rst_n),
        .data_in  (chip_ready),
        .data_out (ready_synced)
    );

    sync_2ff u_sync_error (
        .clock    (spi_clock),
        .reset_n  (spi_rst_n),
        .data_in  (error_flag),
        .data_out (error_synced)
    );

    // ------------------------------------------------------------------
    // Transaction start
    // ------------------------------------------------------------------

    // Only bit_seen and spi_miso are cleared by spi_cs_n. The flops below
    // are on the chip reset and restart from bit_seen at the first edge of
    // each transaction, so the hand-over registers, which take the last bit
    // on the edge that spi_cs_n may follow at once, read no flop that
    // spi_cs_n clears.
    always_ff @(posedge spi_clock or negedge shifter_rst_n) begin
        if (!shifter_rst_n) begin
            bit_seen <= 1'b0;
        end else begin
            bit_seen <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Bit counter
    // ------------------------------------------------------------------

    always_ff @(posedge spi_clock or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            bit_count <= '0;
        end else if (position != COUNT_LAST) begin
            bit_count <= position + 8'd1;
        end
    end

    // ------------------------------------------------------------------
    // Shift register
    // ------------------------------------------------------------------

    always_ff @(posedge spi_clock or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            shift_data <= '0;
        end else if (!bit_seen) begin
            shift_data <= {31'd0, spi_mosi};
        end else if (at_load) begin
            shift_data <= (refused || pending) ? 32'd0 : read_data;
        end else if (sending) begin
            shift_data <= {shift_data[30:0], 1'b0};
        end else if (receiving) begin
            shift_data <= {shift_data[30:0], spi_mosi};
        end
    end

    // ------------------------------------------------------------------
    // Command decode
    // ------------------------------------------------------------------

    always_ff @(posedge spi_clock or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            busy_status      <= 1'b0;
            not_ready_status <= 1'b0;
        end else if (!bit_seen) begin
            busy_status      <= 1'b0;
            not_ready_status <= 1'b0;
        end else if (at_busy) begin
            busy_status      <= pending;
            not_ready_status <= !ready_synced;
        end
    end

    always_ff @(posedge spi_clock or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            command <= '0;
        end else if (!bit_seen) begin
            command <= '0;
        end else if (at_command) begin
            command <= {shift_data[6:0], spi_mosi};
        end
    end

    always_ff @(posedge spi_clock or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            address <= '0;
        end else if (!bit_seen) begin
            address <= '0;
        end else if (at_address) begin
            address <= {shift_data[14:0], spi_mosi};
        end
    end

    // ------------------------------------------------------------------
    // MISO
    // ------------------------------------------------------------------

    // BUSY is launched straight from the pending flag on the third edge,
    // the same edge on which busy_status takes it.
    always_ff @(posedge spi_clock or negedge shifter_rst_n) begin
        if (!shifter_rst_n) begin
            spi_miso <= 1'b0;
        end else if (status_window || sending) begin
            if (at_busy) begin
                spi_miso <= pending;
            end else if (position == COUNT_NOT_READY) begin
                spi_miso <= not_ready_status;
            end else if (position == COUNT_ERROR) begin
                spi_miso <= error_synced;
            end else if (sending) begin
                spi_miso <= shift_data[31];
            end else begin
                spi_miso <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Request hand-over
    // ------------------------------------------------------------------

    assign handover          = !refused && (reading ? at_address : at_write);
    assign handover_write    = !reading;
    assign handover_space    = command[5:4];
    assign handover_reserved = command[6] || (command[3:0] != 4'd0);
    assign handover_address  = reading ? {shift_data[14:0], spi_mosi} : address;
    assign handover_data     = {shift_data[30:0], spi_mosi};

endmodule
