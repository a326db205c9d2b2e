// The record queue builds face, tile-done and error records and sends them to the up-link in order.
// Records enter two slots, one a cycle, as their payload words and leave one word a cycle through the output
// register, tagged with the copy and the word index. A face or tile-done record takes a free slot first, and an
// error record takes it in any other cycle in which the decoder holds a drop count.
module record_out #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  copy_id,
    input  logic [7:0]  job_frame,
    input  logic [9:0]  job_x,
    input  logic [9:0]  job_y,
    input  logic [2:0]  job_level,
    input  logic [23:0] eval_count,
    input  logic        rec_valid,
    output logic        rec_ready,
    input  logic [3:0]  rec_track,
    input  logic        rec_new,
    input  logic [7:0]  rec_hits,
    input  logic [8:0]  rec_motion,
    input  logic [10:0] rec_cx,
    input  logic [10:0] rec_cy,
    input  logic [3:0]  rec_index,
    input  logic [6:0]  rec_wx,
    input  logic [6:0]  rec_wy,
    input  logic [59:0] rec_lx,
    input  logic [59:0] rec_ly,
    input  logic        rec_end_valid,
    output logic        rec_end_ready,
    input  logic [4:0]  rec_end_faces,
    input  logic [7:0]  rec_end_dropped,
    input  logic [13:0] rec_end_survivors,
    input  logic [23:0] rec_end_lm_evals,
    input  logic [15:0] drop_count,
    input  logic [2:0]  drop_cause,
    output logic        drop_taken,
    output logic        tile_done,
    output logic        own_valid,
    output logic [31:0] own_data,
    input  logic        own_ready
);

    localparam int SLOTS = 2;

    localparam logic [2:0] KIND_FACE  = 3'd1;
    localparam logic [2:0] KIND_TILE  = 3'd2;
    localparam logic [2:0] KIND_ERROR = 3'd3;

    localparam logic [2:0] LANE_COUNT = 3'(LANES);

    // Payload bits that can be non-zero in some record kind
    typedef struct packed {
        logic [26:0] word7;
        logic [23:0] word6;
        logic [23:0] word5;
        logic [23:0] word4;
        logic [23:0] word3;
        logic [23:0] word2;
        logic [22:0] word1;
        logic [26:0] word0;
    } record_t;

    record_t     slot [SLOTS];
    logic        head;
    logic        tail;
    logic [1:0]  count;
    logic [2:0]  word;

    logic        room;
    logic        face_write;
    logic        end_write;
    logic        queue_write;
    logic        queue_pop;
    logic        load_word;
    record_t     face_record;
    record_t     tile_record;
    record_t     error_record;
    record_t     new_record;
    record_t     head_record;
    logic [26:0] payload;

    // Queue admission
    assign room = (count != 2'(SLOTS));

    assign rec_ready     = rst_n & room;
    assign rec_end_ready = rst_n & room & ~rec_valid;

    assign face_write = rec_valid & rec_ready;
    assign end_write  = rec_end_valid & rec_end_ready;

    assign drop_taken = rst_n & room & ~rec_valid & ~rec_end_valid & (drop_count != 16'd0);

    assign queue_write = face_write | end_write | drop_taken;

    // Face record
    always_comb begin
        face_record       = '0;
        face_record.word0 = {KIND_FACE, job_frame, job_level, rec_track, rec_new, rec_hits};
        face_record.word1 = {1'b0, rec_cy, rec_cx};
        face_record.word2 = {rec_ly[11:0], rec_lx[11:0]};
        face_record.word3 = {rec_ly[23:12], rec_lx[23:12]};
        face_record.word4 = {rec_ly[35:24], rec_lx[35:24]};
        face_record.word5 = {rec_ly[47:36], rec_lx[47:36]};
        face_record.word6 = {rec_ly[59:48], rec_lx[59:48]};
        face_record.word7 = {rec_motion, rec_wy, rec_wx, rec_index};
    end

    // Tile-done record
    always_comb begin
        tile_record       = '0;
        tile_record.word0 = {KIND_TILE, job_frame, job_level, rec_end_faces, rec_end_dropped};
        tile_record.word1 = {LANE_COUNT, job_y, job_x};
        tile_record.word2 = {10'd0, rec_end_survivors};
        tile_record.word3 = eval_count;
        tile_record.word4 = rec_end_lm_evals;
    end

    // Error record
    always_comb begin
        error_record       = '0;
        error_record.word0 = {KIND_ERROR, 5'd0, drop_cause, drop_count};
    end

    always_comb begin
        if (face_write) begin
            new_record = face_record;
        end else if (end_write) begin
            new_record = tile_record;
        end else begin
            new_record = error_record;
        end
    end

    // Queue slots
    always_ff @(posedge clk) begin
        if (queue_write) begin
            slot[tail] <= new_record;
        end
    end

    // Word select at the head
    assign head_record = slot[head];

    always_comb begin
        case (word)
            3'd0:    payload = head_record.word0;
            3'd1:    payload = {4'd0, head_record.word1};
            3'd2:    payload = {3'd0, head_record.word2};
            3'd3:    payload = {3'd0, head_record.word3};
            3'd4:    payload = {3'd0, head_record.word4};
            3'd5:    payload = {3'd0, head_record.word5};
            3'd6:    payload = {3'd0, head_record.word6};
            default: payload = head_record.word7;
        endcase
    end

    assign load_word = (count != 2'd0) & (~own_valid | own_ready);
    assign queue_pop = load_word & (word == 3'd7);

    // Queue pointers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head  <= 1'b0;
            tail  <= 1'b0;
            count <= 2'd0;
            word  <= 3'd0;
        end else begin
            if (queue_write) begin
                tail <= ~tail;
            end
            if (queue_pop) begin
                head <= ~head;
            end
            if (load_word) begin
                word <= word + 3'd1;
            end
            count <= count + 2'(queue_write) - 2'(queue_pop);
        end
    end

    // Output register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            own_valid <= 1'b0;
        end else if (load_word) begin
            own_valid <= 1'b1;
        end else if (own_ready) begin
            own_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (load_word) begin
            own_data <= {copy_id, word, payload};
        end
    end

    // Tile done pulse
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tile_done <= 1'b0;
        end else begin
            tile_done <= end_write;
        end
    end

endmodule
