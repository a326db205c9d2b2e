// Node file. Two buffers each hold one detector tree in flops (15 split nodes
// and 16 leaf scores); the sequencer loads one buffer from the node and leaf
// stores while the lanes read the other. Each node word and each group of four
// leaves has its own clock gate, opened only for its load, and every lane has
// its own node and leaf read port.
module node_file #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   scan_en,

    // loading
    input  logic [1:0]             node_write,
    input  logic [3:0]             node_write_index,
    input  logic [35:0]            node_write_data,
    input  logic [1:0]             leaf_write,
    input  logic [1:0]             leaf_write_index,
    input  logic [63:0]            leaf_write_data,

    // lane reads
    input  logic [LANES-1:0]       node_buffer,
    input  logic [LANES-1:0][3:0]  node_index,
    output logic [LANES-1:0][35:0] node_word,
    input  logic [LANES-1:0]       leaf_buffer,
    input  logic [LANES-1:0][3:0]  leaf_index,
    output logic [LANES-1:0][15:0] leaf_score
);

    logic [1:0][15:0][35:0] nodes;
    logic [1:0][3:0][63:0]  leaves;
    logic [1:0][14:0]       node_clock;
    logic [1:0][3:0]        leaf_clock;

    for (genvar b = 0; b < 2; b++) begin : gen_buffer

        // node words
        for (genvar n = 0; n < 15; n++) begin : gen_node
            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (node_write[b] && (node_write_index == 4'(n))),
                .test_enable (scan_en),
                .gated_clk   (node_clock[b][n])
            );

            logic [35:0] word;

            always_ff @(posedge node_clock[b][n]) begin
                word <= node_write_data;
            end

            assign nodes[b][n] = word;
        end

        // A lane reads index 15 only in cycles it does not issue, so that
        // index repeats node 14 and the read stays defined.
        assign nodes[b][15] = nodes[b][14];

        // leaf words
        for (genvar w = 0; w < 4; w++) begin : gen_leaf
            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (leaf_write[b] && (leaf_write_index == 2'(w))),
                .test_enable (scan_en),
                .gated_clk   (leaf_clock[b][w])
            );

            logic [63:0] word;

            always_ff @(posedge leaf_clock[b][w]) begin
                word <= leaf_write_data;
            end

            assign leaves[b][w] = word;
        end
    end

    // read ports
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            node_word[l] = nodes[node_buffer[l]][node_index[l]];
            leaf_score[l] = leaves[leaf_buffer[l]][leaf_index[l][3:2]][16 * leaf_index[l][1:0] +: 16];
        end
    end

endmodule
