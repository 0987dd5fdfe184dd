(* blackbox *)
module clock_path (
    input  clock_in,
    output clock_out
);
endmodule
