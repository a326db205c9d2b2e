// Reset pipeline of one copy, as the bench expects it at the pins
`timescale 1ns/1ps
module reset_model (
    input  logic clk,
    input  logic reset_in_n,
    output logic reset_internal_n,
    output logic reset_out_n,
    output logic window,
    output logic release_edge
);

    logic       captured  = 1'b0;
    logic [2:0] count     = 3'd7;
    logic       internal  = 1'b0;
    logic       delayed   = 1'b0;
    logic       forwarded = 1'b0;

    // an unknown input counts as reset
    logic input_high;
    assign input_high = (reset_in_n === 1'b1);

    // capture, stretch, forward
    always @(posedge clk) begin
        captured <= input_high;
        if (!captured)
            count <= 3'd7;
        else if (count != 0)
            count <= count - 3'd1;
        internal  <= captured && count == 0;
        delayed   <= internal;
        forwarded <= delayed;
    end

    assign reset_internal_n = internal;
    assign reset_out_n      = forwarded;

    // Read at a clock edge, window is high from the first edge that samples the input low (L) through the edge at
    // which the internal reset rises (R), and release_edge marks R alone.
    assign window       = !input_high || !captured || count != 0 || !internal;
    assign release_edge = input_high && captured && count == 0 && !internal;

endmodule
