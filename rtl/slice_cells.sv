// ============================================================================
// slice_cells.sv  ECP5 slice cells declared for synthesis
// ============================================================================

// The frontend does not know the ECP5 cell library, so the cells that the
// RTL places by hand are declared here as blackboxes. synth_ecp5 binds them to
// its own cells. Simulation takes the behavioural branch of each user.
`ifdef SYNTHESIS
/* verilator lint_off DECLFILENAME */
(* blackbox *)
module LUT4 #(
    parameter logic [15:0] INIT = 16'h0000
) (
    input  logic A,
    input  logic B,
    input  logic C,
    input  logic D,
    output logic Z
);
endmodule

(* blackbox *)
module PFUMX (
    input  logic ALUT,
    input  logic BLUT,
    input  logic C0,
    output logic Z
);
endmodule

(* blackbox *)
module L6MUX21 (
    input  logic D0,
    input  logic D1,
    input  logic SD,
    output logic Z
);
endmodule

(* blackbox *)
module CCU2C #(
    parameter logic [15:0] INIT0     = 16'h0000,
    parameter logic [15:0] INIT1     = 16'h0000,
    parameter string       INJECT1_0 = "YES",
    parameter string       INJECT1_1 = "YES"
) (
    input  logic CIN,
    input  logic A0,
    input  logic B0,
    input  logic C0,
    input  logic D0,
    input  logic A1,
    input  logic B1,
    input  logic C1,
    input  logic D1,
    output logic S0,
    output logic S1,
    output logic COUT
);
endmodule
/* verilator lint_on DECLFILENAME */
`endif
