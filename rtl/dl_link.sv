// Down-link port of one copy: north input register, eight-entry receive buffer and south output register.
// The oldest beat sits in a head register and leaves in the cycle it arrives there, unless the decoder wants it
// forwarded and the copy below has no credit, so a passing beat reaches the south pins two edges after it was
// sampled. The other seven entries refill the head, and every freed entry returns one credit north.
module dl_link (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [63:0] dl_in_data,
    input  logic [1:0]  dl_in_type,
    input  logic        dl_in_valid,
    output logic        dl_in_credit,
    output logic [63:0] dl_out_data,
    output logic [1:0]  dl_out_type,
    output logic        dl_out_valid,
    input  logic        dl_out_credit,
    output logic        head_valid,
    output logic [1:0]  head_type,
    output logic [63:0] head_data,
    input  logic        head_forward,
    output logic        head_pop
);

    logic [63:0] in_data_q;
    logic [1:0]  in_type_q;
    logic        in_valid_q;
    logic        out_credit_q;
    logic        running;
    logic        credits_ready;
    logic        accept;
    logic        credit_in;

    logic [63:0] entry_data [7];
    logic [1:0]  entry_type [7];
    logic [6:0]  write_slot;
    logic [6:0]  read_slot;
    logic [63:0] waiting_data;
    logic [1:0]  waiting_type;
    logic [2:0]  stored;
    logic        head_free;
    logic        refill;
    logic        store;

    logic [3:0]  credits_owed;
    logic        return_credit;

    logic [3:0]  send_credits;
    logic        send;

    // north input register
    always_ff @(posedge clk) begin
        in_data_q  <= dl_in_data;
        in_type_q  <= dl_in_type;
        in_valid_q <= dl_in_valid;
    end

    // running is low in reset and in the first cycle after it, so that beats and credits sampled in reset are
    // ignored although the pin registers capture them.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running       <= 1'b0;
            credits_ready <= 1'b0;
        end else begin
            running       <= 1'b1;
            credits_ready <= running;
        end
    end

    assign accept = in_valid_q & running;

    // head register
    assign head_free = head_pop | ~head_valid;
    assign refill    = head_free & (stored != 3'd0);
    assign store     = accept & ~(head_free & (stored == 3'd0));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (head_free) begin
            head_valid <= (stored != 3'd0) | accept;
        end
    end

    always_ff @(posedge clk) begin
        if (head_free) begin
            head_data <= refill ? waiting_data : in_data_q;
            head_type <= refill ? waiting_type : in_type_q;
        end
    end

    // waiting entries
    // Every accepted beat is written at the write slot, which only moves on when the beat stays there. This keeps
    // the late head_pop off the entry enables. The slots are one-hot, so every index is in range.
    always_ff @(posedge clk) begin
        for (int i = 0; i < 7; i++) begin
            if (accept & write_slot[i]) begin
                entry_data[i] <= in_data_q;
                entry_type[i] <= in_type_q;
            end
        end
    end

    always_comb begin
        waiting_data = 64'd0;
        waiting_type = 2'd0;
        for (int i = 0; i < 7; i++) begin
            if (read_slot[i]) begin
                waiting_data = waiting_data | entry_data[i];
                waiting_type = waiting_type | entry_type[i];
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

    // head leaves
    assign send     = head_valid & head_forward & (send_credits != 4'd0);
    assign head_pop = head_valid & (~head_forward | (send_credits != 4'd0));

    // credit return
    // The owed count starts at the eight initial credits and is held until the fourth cycle after reset, by which
    // time the sender above is out of reset too.
    assign return_credit = credits_ready & (credits_owed != 4'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits_owed <= 4'd8;
        end else begin
            credits_owed <= credits_owed + {3'd0, head_pop} - {3'd0, return_credit};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dl_in_credit <= 1'b0;
        end else begin
            dl_in_credit <= return_credit;
        end
    end

    // south credit count
    always_ff @(posedge clk) begin
        out_credit_q <= dl_out_credit;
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

    // south output register
    // The data register loads the head in every cycle and dl_out_valid qualifies it, which keeps head_pop off
    // 66 enables.
    always_ff @(posedge clk) begin
        dl_out_data <= head_data;
        dl_out_type <= head_type;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dl_out_valid <= 1'b0;
        end else begin
            dl_out_valid <= send;
        end
    end

endmodule
