// Down-link packet decoder. Each header at the head of the receive buffer decides, for its whole packet, whether
// the beats go south and whether the copy takes them, and body beats write the tile, node or leaf store as they
// leave the buffer. Claimed packets that arrive while the copy is busy or in BIST, or that carry a reserved
// command, are dropped and counted for the error record.
module packet_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  copy_id,
    input  logic        head_valid,
    input  logic [1:0]  head_type,
    input  logic [63:0] head_data,
    input  logic        head_pop,
    output logic        head_forward,
    input  logic        bist_active,
    input  logic        tile_done,
    output logic        copy_busy,
    output logic        load_valid,
    output logic [1:0]  load_target,
    output logic [10:0] load_addr,
    output logic [63:0] load_data,
    output logic        start_valid,
    output logic [7:0]  job_frame,
    output logic [9:0]  job_x,
    output logic [9:0]  job_y,
    output logic [2:0]  job_level,
    output logic [15:0] drop_count,
    output logic [2:0]  drop_cause,
    input  logic        drop_taken
);

    localparam logic [1:0] TYPE_HEAD   = 2'b00;
    localparam logic [1:0] TYPE_SINGLE = 2'b11;

    localparam logic [2:0] COMMAND_TILE  = 3'd0;
    localparam logic [2:0] COMMAND_MODEL = 3'd1;
    localparam logic [2:0] COMMAND_START = 3'd2;

    localparam logic [1:0] TARGET_TILE = 2'd0;
    localparam logic [1:0] TARGET_NODE = 2'd1;
    localparam logic [1:0] TARGET_LEAF = 2'd2;

    logic [1:0]  copy_id_q;
    logic [1:0]  destination;
    logic [2:0]  command;
    logic        is_header;
    logic        is_last;
    logic        claimed;
    logic        reserved;
    logic        header_pop;
    logic        body_pop;
    logic        drop;
    logic [2:0]  cause;
    logic        take;
    logic        take_write;
    logic        take_start;
    logic [1:0]  model_target;
    logic [10:0] model_addr;

    logic        busy_q;
    logic        forward_q;
    logic        local_q;
    logic [1:0]  target_q;
    logic [10:0] address_q;
    logic [10:0] address_increment;
    logic [10:0] address_next;

    // We register the tie pins because their 3.5 ns input budget left no margin on the path through the head
    // decision.
    always_ff @(posedge clk) begin
        copy_id_q <= copy_id;
    end

    // header fields
    assign destination = head_data[63:62];
    assign command     = head_data[61:59];
    assign is_header   = (head_type == TYPE_HEAD) | (head_type == TYPE_SINGLE);
    assign is_last     = head_type[1];

    // Body beats follow their header, and flags cleared at every last beat make beats outside a packet orphans.
    assign head_forward = is_header ? (destination != copy_id_q) : forward_q;

    // claim and take
    assign claimed    = (destination == copy_id_q) | (destination == 2'd3);
    assign reserved   = (command > COMMAND_START) | ((command == COMMAND_MODEL) & head_data[11]);
    assign header_pop = head_pop & is_header;
    assign body_pop   = head_pop & ~is_header;
    assign drop       = header_pop & claimed & (reserved | busy_q | bist_active);
    assign cause      = {reserved, bist_active, busy_q};
    assign take       = header_pop & claimed & ~reserved & ~busy_q & ~bist_active;
    assign take_write = take & (head_type == TYPE_HEAD) & (command != COMMAND_START);
    assign take_start = take & (command == COMMAND_START);

    // A start taken in this cycle already counts as busy, so BIST can't begin in the same cycle.
    assign copy_busy = busy_q | take_start;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
        end else if (take_start) begin
            busy_q <= 1'b1;
        end else if (tile_done) begin
            busy_q <= 1'b0;
        end
    end

    // packet state
    assign model_target = head_data[10] ? TARGET_LEAF : TARGET_NODE;
    assign model_addr   = head_data[10] ? {2'd0, head_data[8:0]} : {1'd0, head_data[9:0]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            forward_q <= 1'b0;
        end else if (header_pop) begin
            forward_q <= (head_type == TYPE_HEAD) & (destination != copy_id_q);
        end else if (body_pop & is_last) begin
            forward_q <= 1'b0;
        end
    end

    // BIST overwrites every memory, so a write packet still open when it starts stops writing.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            local_q <= 1'b0;
        end else if (bist_active) begin
            local_q <= 1'b0;
        end else if (header_pop) begin
            local_q <= take_write;
        end else if (body_pop & is_last) begin
            local_q <= 1'b0;
        end
    end

    // write address
    assign address_increment = address_q + 11'd1;

    always_comb begin
        address_next = address_increment;
        if (target_q != TARGET_TILE) begin
            address_next[10] = 1'b0;
        end
        if (target_q == TARGET_LEAF) begin
            address_next[9] = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (take_write) begin
            target_q  <= (command == COMMAND_TILE) ? TARGET_TILE : model_target;
            address_q <= (command == COMMAND_TILE) ? head_data[10:0] : model_addr;
        end else if (body_pop & local_q) begin
            address_q <= address_next;
        end
    end

    // store writes
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_valid <= 1'b0;
        end else begin
            load_valid <= body_pop & local_q & ~bist_active;
        end
    end

    always_ff @(posedge clk) begin
        load_target <= target_q;
        load_addr   <= address_q;
        load_data   <= head_data;
    end

    // start command
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_valid <= 1'b0;
        end else begin
            start_valid <= take_start;
        end
    end

    always_ff @(posedge clk) begin
        if (take_start) begin
            job_frame <= head_data[57:50];
            job_x     <= head_data[49:40];
            job_y     <= head_data[39:30];
            job_level <= head_data[29:27];
        end
    end

    // drop count
    // The record takes this cycle's count, so a drop in the same cycle starts the next one.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_count <= 16'd0;
            drop_cause <= 3'd0;
        end else if (drop_taken) begin
            drop_count <= {15'd0, drop};
            drop_cause <= drop ? cause : 3'd0;
        end else if (drop) begin
            drop_count <= (drop_count == 16'hffff) ? drop_count : drop_count + 16'd1;
            drop_cause <= drop_cause | cause;
        end
    end

endmodule
