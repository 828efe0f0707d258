// ----------------------------------------------------------------------
// clu_event.sv
// Local maximum test and 3 x 3 event sum
// ----------------------------------------------------------------------

module clu_event (
    input  logic                  clock,
    input  logic                  dp_rst_n,

    input  logic                  window_valid,
    input  logic [8:0]            window_centre,
    input  logic [2:0][3:0][13:0] window_energy,

    output logic                  event_found,
    output logic [9:0]            event_pixel,
    output logic [14:0]           event_energy,
    output logic                  event_shared,

    output logic                  clock_due
);

    // ------------------------------------------------------------------
    // Neighbour compares
    // ------------------------------------------------------------------

    // Window columns 1 and 2 hold the even and the odd centre. A
    // neighbour that comes earlier in raster order wins a tie, so it
    // must be strictly smaller, and a later one may be equal.
    logic [2:0][3:0] hit;
    logic [13:0]     even_centre;
    logic [13:0]     odd_centre;

    for (genvar row = 0; row < 3; row++) begin : g_row
        for (genvar column = 0; column < 4; column++) begin : g_column
            assign hit[row][column] = (window_energy[row][column] != 14'd0);
        end
    end

    assign even_centre = window_energy[1][1];
    assign odd_centre  = window_energy[1][2];

    logic even_maximum;
    logic odd_maximum;
    logic even_shared;
    logic odd_shared;

    always_comb begin
        even_maximum = hit[1][1];
        odd_maximum  = hit[1][2];

        for (int column = 0; column < 3; column++) begin
            if (window_energy[0][column] >= even_centre) begin
                even_maximum = 1'b0;
            end
            if (window_energy[2][column] > even_centre) begin
                even_maximum = 1'b0;
            end
        end
        if (window_energy[1][0] >= even_centre) begin
            even_maximum = 1'b0;
        end
        if (odd_centre > even_centre) begin
            even_maximum = 1'b0;
        end

        for (int column = 1; column < 4; column++) begin
            if (window_energy[0][column] >= odd_centre) begin
                odd_maximum = 1'b0;
            end
            if (window_energy[2][column] > odd_centre) begin
                odd_maximum = 1'b0;
            end
        end
        if (even_centre >= odd_centre) begin
            odd_maximum = 1'b0;
        end
        if (window_energy[1][3] > odd_centre) begin
            odd_maximum = 1'b0;
        end

        even_shared = (|hit[0][2:0]) || hit[1][0] || hit[1][2] || (|hit[2][2:0]);
        odd_shared  = (|hit[0][3:1]) || hit[1][1] || hit[1][3] || (|hit[2][3:1]);
    end

    // ------------------------------------------------------------------
    // Column sums
    // ------------------------------------------------------------------

    logic [3:0][15:0] column_sum;

    for (genvar column = 0; column < 4; column++) begin : g_sum
        assign column_sum[column] = {2'b00, window_energy[0][column]}
                                  + {2'b00, window_energy[1][column]}
                                  + {2'b00, window_energy[2][column]};
    end

    // ------------------------------------------------------------------
    // Stage 1 register
    // ------------------------------------------------------------------

    logic             test_valid;
    logic [8:0]       test_centre;
    logic             test_even_maximum;
    logic             test_odd_maximum;
    logic             test_even_shared;
    logic             test_odd_shared;
    logic [3:0][15:0] test_column_sum;

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            test_valid <= 1'b0;
        end else begin
            test_valid <= window_valid && (even_maximum || odd_maximum);
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            test_centre       <= '0;
            test_even_maximum <= 1'b0;
            test_odd_maximum  <= 1'b0;
            test_even_shared  <= 1'b0;
            test_odd_shared   <= 1'b0;
            test_column_sum   <= '0;
        end else if (window_valid) begin
            test_centre       <= window_centre;
            test_even_maximum <= even_maximum;
            test_odd_maximum  <= odd_maximum;
            test_even_shared  <= even_shared;
            test_odd_shared   <= odd_shared;
            test_column_sum   <= column_sum;
        end
    end

    // ------------------------------------------------------------------
    // Stage 2, window sum and event
    // ------------------------------------------------------------------

    logic [17:0] even_sum;
    logic [17:0] odd_sum;
    logic [17:0] chosen_sum;
    logic [14:0] saturated;

    assign even_sum   = {2'b00, test_column_sum[0]} + {2'b00, test_column_sum[1]} + {2'b00, test_column_sum[2]};
    assign odd_sum    = {2'b00, test_column_sum[1]} + {2'b00, test_column_sum[2]} + {2'b00, test_column_sum[3]};
    assign chosen_sum = test_odd_maximum ? odd_sum : even_sum;
    assign saturated  = (chosen_sum[17:15] != 3'b000) ? 15'h7FFF : chosen_sum[14:0];

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            event_found <= 1'b0;
        end else begin
            event_found <= test_valid;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            event_pixel  <= '0;
            event_energy <= '0;
            event_shared <= 1'b0;
        end else if (test_valid) begin
            event_pixel  <= {test_centre, test_odd_maximum};
            event_energy <= saturated;
            event_shared <= test_odd_maximum ? test_odd_shared : test_even_shared;
        end
    end

    // ------------------------------------------------------------------
    // Front clock demand
    // ------------------------------------------------------------------

    assign clock_due = window_valid || test_valid || event_found;

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    always @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
        end else begin
            assert (!(window_valid && even_maximum && odd_maximum));
            assert (!test_valid || (test_even_maximum != test_odd_maximum));
        end
    end

endmodule
