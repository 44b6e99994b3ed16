// ------------------------------------------------------------------------------
// tge_multiplier.v   Multiplier with a registered carry-save result
// ------------------------------------------------------------------------------

// a is signed and b unsigned. The product is sum + carry modulo 2^P_WIDTH. The partial products are sign extended to P_WIDTH, so the
// caller's final adder may add further terms at that width without resolving
// the pair first.

module tge_multiplier #(
    parameter A_WIDTH  = 13,
    parameter B_WIDTH  = 8,
    parameter P_WIDTH  = 21
) (
    input  wire               clk,
    input  wire [A_WIDTH-1:0] a,
    input  wire [B_WIDTH-1:0] b,
    output reg  [P_WIDTH-1:0] sum,
    output reg  [P_WIDTH-1:0] carry
);

    wire [P_WIDTH-1:0] a_extended = {{(P_WIDTH - A_WIDTH){a[A_WIDTH-1]}}, a};

    // ------------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------------

    wire [B_WIDTH*P_WIDTH-1:0] rows;

    genvar row;

    generate
        for (row = 0; row < B_WIDTH; row = row + 1) begin : product
            assign rows[row*P_WIDTH +: P_WIDTH] = b[row] ? a_extended << row : {P_WIDTH{1'b0}};
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Reduction and carry-save register
    // ------------------------------------------------------------------------------

    wire [P_WIDTH-1:0] tree_sum;
    wire [P_WIDTH-1:0] tree_carry;

    tge_csa_tree #(
        .ROWS  (B_WIDTH),
        .WIDTH (P_WIDTH)
    ) u_tree (
        .rows  (rows),
        .sum   (tree_sum),
        .carry (tree_carry)
    );

    always @(posedge clk) begin
        sum   <= tree_sum;
        carry <= tree_carry;
    end

endmodule
