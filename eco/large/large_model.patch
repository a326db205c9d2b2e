Release 1.6 holds the node store in two 1024x64 macros in place of the two 512x64, so that a model can hold up to
112 trees. Node word N lies in macro N[9] at address {N[10], N[8:0]}. Words 0 to 1,023 therefore keep their
macro and address, and a model that fits in 1,024 words makes the same node store accesses in the same cycles as
in release 1.4.1 (the frame workload still takes 151,657 cycles). Trees 0 to 47 stay at word 64 + 16t and trees
48 to 111 lie at word 1,024 + 16(t - 48), both for the sequencer's tree loads and for the landmark walks.

A node store write takes header bit 12 as bit 10 of its start word and wraps inside the 1,024-word half that this
bit selects. The leaf store still ignores bit 12.

BIST now marches over 1,024 words. The 512-word macros take part only below address 512, as the track table
does below 64, so every macro still sees a March C- over its own words. bist_done rises 10,245 cycles after BIST
starts (one cycle to enter, 10,240 operations and four cycles for the error of the last read), against 5,125
before.

--- a/rtl/fde.sv
+++ b/rtl/fde.sv
@@ -62,8 +62,11 @@
     logic                        bist_men;
     logic                        bist_wen;
     logic                        bist_ren;
-    logic [8:0]                  bist_addr;
+    logic [9:0]                  bist_addr;
     logic                        bist_data;
+    logic                        bist_men512;
+    logic                        bist_wen512;
+    logic                        bist_ren512;
     logic                        bist_men64;
     logic                        bist_wen64;
     logic                        bist_ren64;
@@ -77,7 +80,7 @@
     // node and leaf stores
     logic                        store_read;
     logic                        store_write;
-    logic [9:0]                  store_addr;
+    logic [10:0]                 store_addr;
     logic [5:0]                  store_bit;
     logic                        store_value;
     logic [63:0]                 store_data;
@@ -139,7 +142,7 @@
 
     // landmark unit
     logic                        ns_rd;
-    logic [9:0]                  ns_addr;
+    logic [10:0]                 ns_addr;
     logic                        ls_rd;
     logic [8:0]                  ls_addr;
     logic                        px_req;
@@ -277,6 +280,9 @@
         .bist_ren    (bist_ren),
         .bist_addr   (bist_addr),
         .bist_data   (bist_data),
+        .bist_men512 (bist_men512),
+        .bist_wen512 (bist_wen512),
+        .bist_ren512 (bist_ren512),
         .bist_men64  (bist_men64),
         .bist_wen64  (bist_wen64),
         .bist_ren64  (bist_ren64),
@@ -294,10 +300,10 @@
         .bank_data  (bank_data),
         .bist_mode  (bist_mode),
         .bist_quiet (bist_quiet),
-        .bist_men   (bist_men),
-        .bist_wen   (bist_wen),
-        .bist_ren   (bist_ren),
-        .bist_addr  (bist_addr),
+        .bist_men   (bist_men512),
+        .bist_wen   (bist_wen512),
+        .bist_ren   (bist_ren512),
+        .bist_addr  (bist_addr[8:0]),
         .bist_data  (bist_data),
         .bist_error (bist_error[3:0])
     );
@@ -305,7 +311,7 @@
     node_store u_node_store (
         .clk            (clk),
         .load_write     (load_valid && (load_target == 2'd1)),
-        .load_addr      (load_addr[9:0]),
+        .load_addr      (load_addr),
         .load_data      (load_data),
         .seq_read       (store_read),
         .seq_write      (store_write),
@@ -339,10 +345,10 @@
         .read_data      (leaf_data),
         .bist_mode      (bist_mode),
         .bist_quiet     (bist_quiet),
-        .bist_men       (bist_men),
-        .bist_wen       (bist_wen),
-        .bist_ren       (bist_ren),
-        .bist_addr      (bist_addr),
+        .bist_men       (bist_men512),
+        .bist_wen       (bist_wen512),
+        .bist_ren       (bist_ren512),
+        .bist_addr      (bist_addr[8:0]),
         .bist_data      (bist_data),
         .bist_error     (bist_error[6])
     );
--- a/rtl/landmark_unit.sv
+++ b/rtl/landmark_unit.sv
@@ -9,7 +9,7 @@
     input  logic        scan_en,
     input  logic        detect_done,
     output logic        ns_rd,
-    output logic [9:0]  ns_addr,
+    output logic [10:0] ns_addr,
     input  logic [63:0] ns_data,
     output logic        ls_rd,
     output logic [8:0]  ls_addr,
@@ -45,10 +45,12 @@
 
     localparam logic [7:0]  READS_TOTAL = 8'(HEADER_WORDS + BITMAP_WORDS);
     localparam logic [7:0]  LAST_READ   = 8'(HEADER_WORDS + BITMAP_WORDS - 1);
-    localparam logic [9:0]  BITMAP_BASE = 10'd838;
+    localparam logic [10:0] BITMAP_BASE = 11'd838;
     localparam logic [6:0]  WINDOW_SIDE = 7'd109;
     localparam logic [6:0]  WORD_BITS   = 7'd64;
-    localparam logic [5:0]  TREE_BASE   = 6'd4;
+    localparam logic [6:0]  TREE_BASE   = 7'd4;
+    localparam logic [6:0]  UPPER_TREE  = 7'd48;
+    localparam logic [6:0]  UPPER_BASE  = 7'd16;
     localparam logic [6:0]  TREE_STRIDE = 7'd5;
     localparam logic [7:0]  GROUP_RANGE = 8'd9;
     localparam logic [10:0] COORD_MAX   = 11'd2047;
@@ -253,6 +255,11 @@
         return sum[6:0];
     endfunction
 
+    // Trees 0 to 47 start at word 64 and trees 48 to 111 at word 1,024, 16 words each.
+    function automatic logic [6:0] tree_row(input logic [6:0] tree);
+        return tree + ((tree >= UPPER_TREE) ? UPPER_BASE : TREE_BASE);
+    endfunction
+
     function automatic logic [10:0] saturate_coordinate(input logic [12:0] sum);
         if (sum[12]) begin
             return 11'd0;
@@ -366,23 +373,23 @@
             ns_tag0 <= read_index;
             if (read_index < 8'(HEADER_WORDS)) begin
                 ns_kind0 <= READ_HEADER;
-                ns_addr  <= 10'(read_index);
+                ns_addr  <= 11'(read_index);
             end else begin
                 ns_kind0 <= READ_BITMAP;
-                ns_addr  <= 10'(read_index - 8'(HEADER_WORDS)) + BITMAP_BASE;
+                ns_addr  <= 11'(read_index - 8'(HEADER_WORDS)) + BITMAP_BASE;
             end
         end else if (node_grant_waiting) begin
             ns_kind0 <= READ_NODE;
             ns_tag0  <= 8'(node_walk);
-            ns_addr  <= {walk_tree[node_walk][5:0] + TREE_BASE, walk_node[node_walk]};
+            ns_addr  <= {tree_row(walk_tree[node_walk]), walk_node[node_walk]};
         end else if (node_grant_child) begin
             ns_kind0 <= READ_NODE;
             ns_tag0  <= 8'(response_walk);
-            ns_addr  <= {response_tree[5:0] + TREE_BASE, response_child};
+            ns_addr  <= {tree_row(response_tree), response_child};
         end else begin
             ns_kind0 <= READ_NODE;
             ns_tag0  <= 8'(ls_walk2);
-            ns_addr  <= {leaf_next_tree[5:0] + TREE_BASE, 4'd0};
+            ns_addr  <= {tree_row(leaf_next_tree), 4'd0};
         end
         ns_kind1 <= ns_kind0;
         ns_tag1  <= ns_tag0;
--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -1,7 +1,8 @@
 // Memory BIST. Once bist_en is high and the copy is idle, we quiet the functional enables, switch every SRAM to
-// its BIST port and run March C- with solid backgrounds over all eight macros at once, the 64-word track table
-// taking part only while the address is below 64. Each wrapper compares its own captured read data, and its
-// error bit sets the sticky fail bit of that SRAM three cycles after the read.
+// its BIST port and run March C- with solid backgrounds over 1,024 words on all eight macros at once, the 512-word
+// macros taking part only while the address is below 512 and the 64-word track table only below 64. Each wrapper
+// compares its own captured read data, and its error bit sets the sticky fail bit of that SRAM three cycles after
+// the read.
 module mbist (
     input  logic       clk,
     input  logic       rst_n,
@@ -16,8 +17,11 @@
     output logic       bist_men,
     output logic       bist_wen,
     output logic       bist_ren,
-    output logic [8:0] bist_addr,
+    output logic [9:0] bist_addr,
     output logic       bist_data,
+    output logic       bist_men512,
+    output logic       bist_wen512,
+    output logic       bist_ren512,
     output logic       bist_men64,
     output logic       bist_wen64,
     output logic       bist_ren64,
@@ -41,7 +45,7 @@
     logic       drained;
 
     logic [2:0] element;
-    logic [8:0] address;
+    logic [9:0] address;
     logic       second;
     logic       paired;
     logic       down;
@@ -51,6 +55,7 @@
     logic       last_address;
     logic       turn;
     logic       march_end;
+    logic       low_half;
     logic       low_words;
 
     // pin capture
@@ -67,16 +72,17 @@
     assign write        = (element == 3'd0) | (paired & second);
     assign value        = ((element == 3'd1) | (element == 3'd3)) ? second : (paired & ~second);
     assign last_op      = ~paired | second;
-    assign last_address = down ? (address == 9'd0) : (address == 9'd511);
+    assign last_address = down ? (address == 10'd0) : (address == 10'd1023);
     assign turn         = (element == 3'd2) | (element == 3'd4);
     assign march_end    = (element == 3'd5) & last_address;
-    assign low_words    = address[8:6] == 3'd0;
+    assign low_half     = ~address[9];
+    assign low_words    = address[9:6] == 4'd0;
 
     // march counters
     always_ff @(posedge clk) begin
         if (state == ENTER) begin
             element <= 3'd0;
-            address <= 9'd0;
+            address <= 10'd0;
             second  <= 1'b0;
         end else if (marching) begin
             second <= ~last_op;
@@ -85,7 +91,7 @@
             end
             // Where the direction changes, the next element starts at the same address.
             if (last_op & ~(last_address & turn)) begin
-                address <= down ? address - 9'd1 : address + 9'd1;
+                address <= down ? address - 10'd1 : address + 10'd1;
             end
         end
     end
@@ -93,19 +99,25 @@
     // BIST port
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            bist_men   <= 1'b0;
-            bist_wen   <= 1'b0;
-            bist_ren   <= 1'b0;
-            bist_men64 <= 1'b0;
-            bist_wen64 <= 1'b0;
-            bist_ren64 <= 1'b0;
+            bist_men    <= 1'b0;
+            bist_wen    <= 1'b0;
+            bist_ren    <= 1'b0;
+            bist_men512 <= 1'b0;
+            bist_wen512 <= 1'b0;
+            bist_ren512 <= 1'b0;
+            bist_men64  <= 1'b0;
+            bist_wen64  <= 1'b0;
+            bist_ren64  <= 1'b0;
         end else begin
-            bist_men   <= marching;
-            bist_wen   <= marching & write;
-            bist_ren   <= marching & ~write;
-            bist_men64 <= marching & low_words;
-            bist_wen64 <= marching & low_words & write;
-            bist_ren64 <= marching & low_words & ~write;
+            bist_men    <= marching;
+            bist_wen    <= marching & write;
+            bist_ren    <= marching & ~write;
+            bist_men512 <= marching & low_half;
+            bist_wen512 <= marching & low_half & write;
+            bist_ren512 <= marching & low_half & ~write;
+            bist_men64  <= marching & low_words;
+            bist_wen64  <= marching & low_words & write;
+            bist_ren64  <= marching & low_words & ~write;
         end
     end
 
--- a/rtl/node_store.sv
+++ b/rtl/node_store.sv
@@ -4,20 +4,20 @@
 
     // model writes
     input  logic        load_write,
-    input  logic [9:0]  load_addr,
+    input  logic [10:0] load_addr,
     input  logic [63:0] load_data,
 
     // sequencer access, bitmap writes a bit at a time
     input  logic        seq_read,
     input  logic        seq_write,
-    input  logic [9:0]  seq_addr,
+    input  logic [10:0] seq_addr,
     input  logic [5:0]  seq_bit,
     input  logic        seq_value,
 
     // landmark reads
     input  logic        landmark_owner,
     input  logic        landmark_read,
-    input  logic [9:0]  landmark_addr,
+    input  logic [10:0] landmark_addr,
 
     // read data two cycles after the request
     output logic [63:0] read_data,
@@ -28,14 +28,14 @@
     input  logic        bist_men,
     input  logic        bist_wen,
     input  logic        bist_ren,
-    input  logic [8:0]  bist_addr,
+    input  logic [9:0]  bist_addr,
     input  logic        bist_data,
     output logic [1:0]  bist_error
 );
 
     logic             access;
     logic             write;
-    logic [9:0]       addr;
+    logic [10:0]      addr;
     logic [63:0]      wdata;
     logic [63:0]      wmask;
     logic [1:0]       select;
@@ -74,11 +74,13 @@
         read_data = macro_cross ? macro_data[1] : macro_data[0];
     end
 
-    sram_512x64 u_macro0 (
+    // Word N is held in macro N[9] at {N[10], N[8:0]}, so words 0 to 1,023 keep the macro and address that they
+    // had in the 1,024-word store.
+    sram_1024x64 u_macro0 (
         .clk        (clk),
         .cs         (select[0]),
         .we         (write),
-        .addr       (addr[8:0]),
+        .addr       ({addr[10], addr[8:0]}),
         .wdata      (wdata),
         .wmask      (wmask),
         .rdata      (macro_data[0]),
@@ -92,11 +94,11 @@
         .bist_error (bist_error[0])
     );
 
-    sram_512x64 u_macro1 (
+    sram_1024x64 u_macro1 (
         .clk        (clk),
         .cs         (select[1]),
         .we         (write),
-        .addr       (addr[8:0]),
+        .addr       ({addr[10], addr[8:0]}),
         .wdata      (wdata),
         .wmask      (wmask),
         .rdata      (macro_data[1]),
--- a/rtl/packet_decoder.sv
+++ b/rtl/packet_decoder.sv
@@ -105,7 +105,7 @@
 
     // packet state
     assign model_target = head_data[10] ? TARGET_LEAF : TARGET_NODE;
-    assign model_addr   = head_data[10] ? {2'd0, head_data[8:0]} : {1'd0, head_data[9:0]};
+    assign model_addr   = head_data[10] ? {2'd0, head_data[8:0]} : {head_data[12], head_data[9:0]};
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -133,10 +133,11 @@
     // write address
     assign address_increment = address_q + 11'd1;
 
+    // A node store write wraps inside the 1,024-word half that its bit 10 selects, so bit 10 is kept.
     always_comb begin
         address_next = address_increment;
         if (target_q != TARGET_TILE) begin
-            address_next[10] = 1'b0;
+            address_next[10] = address_q[10];
         end
         if (target_q == TARGET_LEAF) begin
             address_next[9] = 1'b0;
--- a/rtl/sram_1024x64.sv
+++ b/rtl/sram_1024x64.sv
@@ -0,0 +1,73 @@
+// 1024x64 single-port SRAM with read capture register and local BIST compare
+module sram_1024x64 (
+    input  logic        clk,
+    input  logic        cs,
+    input  logic        we,
+    input  logic [9:0]  addr,
+    input  logic [63:0] wdata,
+    input  logic [63:0] wmask,
+    output logic [63:0] rdata,
+    input  logic        bist_mode,
+    input  logic        bist_quiet,
+    input  logic        bist_men,
+    input  logic        bist_wen,
+    input  logic        bist_ren,
+    input  logic [9:0]  bist_addr,
+    input  logic        bist_data,
+    output logic        bist_error
+);
+
+    logic [63:0] dout;
+    logic        read_q;
+    logic        bist_read;
+    logic        bist_read_q;
+    logic        bist_expect_q;
+    logic        bist_compare_q;
+    logic        bist_compare_expect_q;
+
+    // macro
+    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
+        .A_CLK       (clk),
+        .A_MEN       (cs & ~bist_quiet),
+        .A_WEN       (we),
+        .A_REN       (~we),
+        .A_ADDR      (addr),
+        .A_DIN       (wdata),
+        .A_DLY       (1'b1),
+        .A_DOUT      (dout),
+        .A_BM        (wmask),
+        .A_BIST_CLK  (clk),
+        .A_BIST_EN   (bist_mode),
+        .A_BIST_MEN  (bist_men),
+        .A_BIST_WEN  (bist_wen),
+        .A_BIST_REN  (bist_ren),
+        .A_BIST_ADDR (bist_addr),
+        .A_BIST_DIN  ({64{bist_data}}),
+        .A_BIST_BM   ({64{1'b1}})
+    );
+
+    // read capture, for BIST reads too
+    assign bist_read = bist_mode & bist_men & bist_ren & ~bist_wen;
+
+    always_ff @(posedge clk) begin
+        read_q <= (cs & ~we & ~bist_quiet) | bist_read;
+    end
+
+    always_ff @(posedge clk) begin
+        if (read_q) begin
+            rdata <= dout;
+        end
+    end
+
+    // BIST compare against the solid background
+    // We compare the capture register rather than the macro output, because a 64-bit compare behind the read
+    // access misses setup at the slow corner. The error therefore comes one cycle later.
+    always_ff @(posedge clk) begin
+        bist_read_q           <= bist_read;
+        bist_expect_q         <= bist_data;
+        bist_compare_q        <= bist_read_q;
+        bist_compare_expect_q <= bist_expect_q;
+        bist_error            <= bist_compare_q & (rdata != {64{bist_compare_expect_q}});
+    end
+
+endmodule
--- a/rtl/window_seq.sv
+++ b/rtl/window_seq.sv
@@ -22,7 +22,7 @@
     // node store
     output logic                   store_read,
     output logic                   store_write,
-    output logic [9:0]             store_addr,
+    output logic [10:0]            store_addr,
     output logic [5:0]             store_bit,
     output logic                   store_value,
     input  logic [63:0]            store_data,
@@ -108,6 +108,7 @@
     logic                          load_active;
     logic                          load_buffer;
     logic [6:0]                    load_tree;
+    logic [6:0]                    load_row;
     logic [3:0]                    load_node_count;
     logic [2:0]                    load_leaf_count;
     logic [1:0]                    next_tag;
@@ -200,6 +201,9 @@
         zero_stage = stage_index == 4'd0;
     end
 
+    // Trees 0 to 47 start at word 64 and trees 48 to 111 at word 1,024, 16 words each.
+    assign load_row = load_tree + ((load_tree >= 7'd48) ? 7'd16 : 7'd4);
+
     // node store port
     // Tree loads go first, because the lanes wait on them. Bitmap writes go
     // before bitmap reads, so that results do not back up into the lanes.
@@ -219,16 +223,16 @@
         store_value = write_value[write_head];
         if (control_read) begin
             store_read = 1'b1;
-            store_addr = (state == READ_HEADER) ? 10'd0 : 10'd4 + 10'(stage_index);
+            store_addr = (state == READ_HEADER) ? 11'd0 : 11'd4 + 11'(stage_index);
         end else if (load_node_read) begin
             store_read = 1'b1;
-            store_addr = 10'd64 + {load_tree[5:0], load_node_count};
+            store_addr = {load_row, load_node_count};
         end else if (write_request) begin
             store_write = 1'b1;
-            store_addr = write_address[write_head];
+            store_addr = 11'(write_address[write_head]);
         end else if (walk_read) begin
             store_read = 1'b1;
-            store_addr = BITMAP_BASE + 10'(word_index);
+            store_addr = 11'(BITMAP_BASE + 10'(word_index));
         end
 
         leaf_read = load_leaf_read;
