// Up-link port of one copy: south input register, eight-entry receive buffer and north output register.
// Words from the copies below leave in the cycle they reach the head register whenever the copy above has
// credit, and an own word takes the output only in a cycle with an empty buffer. Credits are returned and counted
// as on the down-link, but the initial credits wait for the later reset of the copy below.
module ul_link (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] ul_in_data,
    input  logic        ul_in_valid,
    output logic        ul_in_credit,
    output logic [31:0] ul_out_data,
    output logic        ul_out_valid,
    input  logic        ul_out_credit,
    input  logic        own_valid,
    input  logic [31:0] own_data,
    output logic        own_ready
);

    logic [31:0] in_data_q;
    logic        in_valid_q;
    logic        out_credit_q;
    logic [3:0]  startup;
    logic        running;
    logic        credits_ready;
    logic        accept;
    logic        credit_in;

    logic [31:0] entry_data [7];
    logic [6:0]  write_slot;
    logic [6:0]  read_slot;
    logic [31:0] waiting_data;
    logic [2:0]  stored;
    logic        head_free;
    logic        refill;
    logic        store;
    logic        passed_valid;
    logic [31:0] passed_data;
    logic        passed_send;

    logic [3:0]  credits_owed;
    logic        return_credit;

    logic [3:0]  send_credits;
    logic        can_send;
    logic        send;

    // south input register
    always_ff @(posedge clk) begin
        in_data_q  <= ul_in_data;
        in_valid_q <= ul_in_valid;
    end

    // startup counts the first cycles after reset. running is low in reset and in the first cycle after it, so
    // that words and credits sampled in reset are ignored although the pin registers capture them.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            startup <= 4'd0;
        end else if (!credits_ready) begin
            startup <= startup + 4'd1;
        end
    end

    assign running       = startup != 4'd0;
    assign credits_ready = startup == 4'd13;

    assign accept = in_valid_q & running;

    // head register
    assign head_free = passed_send | ~passed_valid;
    assign refill    = head_free & (stored != 3'd0);
    assign store     = accept & ~(head_free & (stored == 3'd0));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            passed_valid <= 1'b0;
        end else if (head_free) begin
            passed_valid <= (stored != 3'd0) | accept;
        end
    end

    always_ff @(posedge clk) begin
        if (head_free) begin
            passed_data <= refill ? waiting_data : in_data_q;
        end
    end

    // waiting entries
    // Every accepted word is written at the write slot, which only moves on when the word stays there. This keeps
    // the late passed_send off the entry enables. The slots are one-hot, so every index is in range.
    always_ff @(posedge clk) begin
        for (int i = 0; i < 7; i++) begin
            if (accept & write_slot[i]) begin
                entry_data[i] <= in_data_q;
            end
        end
    end

    always_comb begin
        waiting_data = 32'd0;
        for (int i = 0; i < 7; i++) begin
            if (read_slot[i]) begin
                waiting_data = waiting_data | entry_data[i];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= 7'd1;
            read_slot  <= 7'd1;
            stored     <= 3'd0;
        end else begin
            if (store) begin
                write_slot <= {write_slot[5:0], write_slot[6]};
            end
            if (refill) begin
                read_slot <= {read_slot[5:0], read_slot[6]};
            end
            stored <= stored + {2'd0, store} - {2'd0, refill};
        end
    end

    // merge, passed words first
    assign can_send    = send_credits != 4'd0;
    assign passed_send = passed_valid & can_send;
    assign own_ready   = own_valid & ~passed_valid & can_send;
    assign send        = passed_send | own_ready;

    // credit return
    // The copy below leaves reset 11 cycles after this one, because it stretches the forwarded reset again. The
    // eight initial credits therefore wait until its fourth cycle out of reset, or it would ignore them.
    assign return_credit = credits_ready & (credits_owed != 4'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits_owed <= 4'd8;
        end else begin
            credits_owed <= credits_owed + {3'd0, passed_send} - {3'd0, return_credit};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ul_in_credit <= 1'b0;
        end else begin
            ul_in_credit <= return_credit;
        end
    end

    // north credit count
    always_ff @(posedge clk) begin
        out_credit_q <= ul_out_credit;
    end

    assign credit_in = out_credit_q & running;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            send_credits <= 4'd0;
        end else if (credit_in & ~send & (send_credits != 4'd8)) begin
            send_credits <= send_credits + 4'd1;
        end else if (~credit_in & send) begin
            send_credits <= send_credits - 4'd1;
        end
    end

    // north output register
    always_ff @(posedge clk) begin
        ul_out_data <= passed_valid ? passed_data : own_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ul_out_valid <= 1'b0;
        end else begin
            ul_out_valid <= send;
        end
    end

endmodule
