// Correlator adder tree

module prx_correlator_tree #(
    parameter int           TAPS   = 64,
    parameter logic [127:0] SIGNS  = '1,
    parameter int           LEVELS = 6
) (
    input  logic                       clk,
    input  logic                       root_clk,
    input  logic                       root_load,
    input  logic                       rst_n,
    input  logic signed [11:0]         taps [TAPS],
    output logic signed [LEVELS+12:0]  sum
);

    localparam int LEAVES = 2 ** LEVELS;

    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        localparam int NODES = LEAVES >> level;
        localparam int WIDTH = 13 + level;

        logic signed [WIDTH-1:0] node [NODES];

        if (level == 0) begin : g_leaves
            // Apply the preamble signs and pad to a power of two
            for (genvar index = 0; index < NODES; index++) begin : g_leaf
                if (index >= TAPS) begin : g_pad
                    assign node[index] = '0;
                end else if (SIGNS[index]) begin : g_plus
                    assign node[index] = WIDTH'(taps[index]);
                end else begin : g_minus
                    assign node[index] = -WIDTH'(taps[index]);
                end
            end
        end else begin : g_adders
            logic signed [WIDTH-1:0] pair_sum [NODES];

            for (genvar index = 0; index < NODES; index++) begin : g_pair
                assign pair_sum[index] = WIDTH'(g_level[level-1].node[2*index]) + WIDTH'(g_level[level-1].node[2*index+1]);
            end

            // Register after every second level and after the root
            // The root is the energy multiplier's operand register, so it is clocked with that multiplier.
            if (level == LEVELS) begin : g_root
                always_ff @(posedge root_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        node <= '{default: '0};
                    end else if (root_load) begin
                        node <= pair_sum;
                    end
                end
            end else if (level % 2 == 0) begin : g_stage
                always_ff @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        node <= '{default: '0};
                    end else begin
                        node <= pair_sum;
                    end
                end
            end else begin : g_pass
                assign node = pair_sum;
            end
        end
    end

    assign sum = g_level[LEVELS].node[0];

endmodule
