// Reset capture, stretch to eight cycles and forwarding to the copy below
module reset_ctrl (
    input  logic clk,
    input  logic rst_n_pin,
    input  logic scan_en,
    output logic rst_n_int,
    output logic rst_n_out
);

    logic       capture_q;
    logic [2:0] stretch_q;
    logic       reset_q;
    logic       forward_q;

    // pin capture
    always_ff @(posedge clk) begin
        capture_q <= rst_n_pin;
    end

    // stretch
    always_ff @(posedge clk) begin
        if (!capture_q) begin
            stretch_q <= 3'd7;
        end else if (stretch_q != 3'd0) begin
            stretch_q <= stretch_q - 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        reset_q <= capture_q & (stretch_q == 3'd0);
    end

    // Shift must never reset the design, so scan_en overrides the register here.
    assign rst_n_int = reset_q | scan_en;

    // south forwarding
    always_ff @(posedge clk) begin
        forward_q <= rst_n_int;
        rst_n_out <= forward_q;
    end

endmodule
