// ============================================================================
// lane_copy.sv  Register copy that synthesis keeps
// ============================================================================

// A plain register with the same input as another is merged with it by
// synthesis. The copies that place a word beside each of its users are
// therefore built from slice flip-flops, which synthesis does not merge.
// Simulation takes the behavioural branch.
module lane_copy #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

`ifdef SYNTHESIS
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        TRELLIS_FF #(
            .GSR    ("DISABLED"),
            .CEMUX  ("1"),
            .CLKMUX ("CLK"),
            .LSRMUX ("LSR"),
            .SRMODE ("LSR_OVER_CE"),
            .REGSET ("RESET")
        ) ff (
            .CLK (clk),
            .LSR (1'b0),
            .DI  (d[i]),
            .Q   (q[i])
        );
    end
`else
    always_ff @(posedge clk) q <= d;
`endif

endmodule
