// Pixel crossbar. The bank and byte of every granted request are carried for
// the two cycles of the bank read, then each requester's byte is picked from
// the four bank capture registers. The landmark pair is answered once both of
// its pixels are in, and a pixel a read a cycle ahead of its partner is kept
// until then.
module pixel_xbar #(
    parameter int LANES = 4
) (
    input  logic                       clk,
    input  logic                       rst_n,

    // bank capture registers
    input  logic [3:0][63:0]           bank_data,

    // lane selects at grant time, {bank, byte}
    input  logic [LANES-1:0][4:0]      new_a_select,
    input  logic [LANES-1:0][4:0]      new_b_select,
    input  logic [LANES-1:0][3:0][4:0] replay_select,
    output logic [LANES-1:0][7:0]      new_a_pixel,
    output logic [LANES-1:0][7:0]      new_b_pixel,
    output logic [LANES-1:0][3:0][7:0] replay_pixel,

    // landmark pair
    input  logic [6:0]                 px_ax,
    input  logic [6:0]                 px_ay,
    input  logic [6:0]                 px_bx,
    input  logic [6:0]                 px_by,
    input  logic                       landmark_a_grant,
    input  logic                       px_gnt,
    output logic                       px_rsp_valid,
    output logic [7:0]                 px_rsp_a,
    output logic [7:0]                 px_rsp_b
);

    logic [LANES-1:0][4:0]      new_a_memory;
    logic [LANES-1:0][4:0]      new_b_memory;
    logic [LANES-1:0][3:0][4:0] replay_memory;
    logic [LANES-1:0][4:0]      new_a_cross;
    logic [LANES-1:0][4:0]      new_b_cross;
    logic [LANES-1:0][3:0][4:0] replay_cross;
    logic [4:0]                 landmark_a_memory;
    logic [4:0]                 landmark_b_memory;
    logic [4:0]                 landmark_a_cross;
    logic [4:0]                 landmark_b_cross;
    logic                       landmark_a_memory_valid;
    logic                       landmark_a_cross_valid;
    logic                       landmark_memory_done;
    logic                       landmark_cross_done;
    logic [7:0]                 landmark_a_pixel;
    logic [7:0]                 landmark_b_pixel;
    logic [7:0]                 landmark_a_kept;

    // select pipeline
    always_ff @(posedge clk) begin
        new_a_memory <= new_a_select;
        new_b_memory <= new_b_select;
        replay_memory <= replay_select;
        new_a_cross <= new_a_memory;
        new_b_cross <= new_b_memory;
        replay_cross <= replay_memory;
        landmark_a_memory <= {px_ay[1:0], px_ax[2:0]};
        landmark_b_memory <= {px_by[1:0], px_bx[2:0]};
        landmark_a_cross <= landmark_a_memory;
        landmark_b_cross <= landmark_b_memory;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            landmark_a_memory_valid <= 1'b0;
            landmark_a_cross_valid <= 1'b0;
            landmark_memory_done <= 1'b0;
            landmark_cross_done <= 1'b0;
        end else begin
            landmark_a_memory_valid <= landmark_a_grant;
            landmark_a_cross_valid <= landmark_a_memory_valid;
            landmark_memory_done <= px_gnt;
            landmark_cross_done <= landmark_memory_done;
        end
    end

    // byte select
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            new_a_pixel[l] = bank_data[new_a_cross[l][4:3]][8 * new_a_cross[l][2:0] +: 8];
            new_b_pixel[l] = bank_data[new_b_cross[l][4:3]][8 * new_b_cross[l][2:0] +: 8];
            for (int r = 0; r < 4; r++) begin
                replay_pixel[l][r] = bank_data[replay_cross[l][r][4:3]][8 * replay_cross[l][r][2:0] +: 8];
            end
        end
        landmark_a_pixel = bank_data[landmark_a_cross[4:3]][8 * landmark_a_cross[2:0] +: 8];
        landmark_b_pixel = bank_data[landmark_b_cross[4:3]][8 * landmark_b_cross[2:0] +: 8];
    end

    // landmark answer
    always_ff @(posedge clk) begin
        if (landmark_a_cross_valid) begin
            landmark_a_kept <= landmark_a_pixel;
        end
    end

    always_comb begin
        px_rsp_valid = landmark_cross_done;
        px_rsp_a = landmark_a_cross_valid ? landmark_a_pixel : landmark_a_kept;
        px_rsp_b = landmark_b_pixel;
    end

endmodule
