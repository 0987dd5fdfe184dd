module me_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // The proof takes the registers on gated_clk off the gate and gives them
    // clk with this condition as their clock enable.
    (* keep *) logic gate_open;

    assign gate_open = enable || test_enable;

    clock_path u_clock_path (
        .clock_in (clk),
        .clock_out(gated_clk)
    );

endmodule
