// Two clocks and one scan chain, as in a slice, for the equivalence check's own test

module equiv_small (
    input  logic       clk,
    input  logic       aux_clk,
    input  logic       rst_n,
    input  logic [1:0] a,
    input  logic [1:0] b,
    input  logic       c,
    input  logic       d,
    output logic [1:0] y,
    output logic       z,
    input  logic       scan_en,
    input  logic       scan_in,
    output logic       scan_out
);

    logic [1:0] q;
    logic       r;
    logic       scan_unused;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            q <= '0;
        end else if (c) begin
            q <= a & b;
        end
    end

    always_ff @(posedge aux_clk) begin
        r <= c ^ d;
    end

    assign y = q;
    assign z = r;

    // the chain is joined in the netlist
    assign scan_unused = scan_en ^ scan_in;
    assign scan_out = 1'b0;

endmodule
