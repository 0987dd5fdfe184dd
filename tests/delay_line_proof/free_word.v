module free_word (
    output [31:0] value
);

    assign value = $anyseq;

endmodule
