--- a/rtl/fde.sv
+++ b/rtl/fde.sv
@@ -78,6 +78,7 @@
   logic        cfg_enable;
   logic        cfg_ref_active;
   logic [31:0] cfg_noise;
+  logic        cfg_llr_enable;
   logic        ref_wr_req;
   logic        ref_wr_sel;
   logic [8:0]  ref_wr_addr;
@@ -108,6 +109,7 @@
     .cfg_enable     (cfg_enable),
     .cfg_ref_active (cfg_ref_active),
     .cfg_noise      (cfg_noise),
+    .cfg_llr_enable (cfg_llr_enable),
     .ref_wr_req     (ref_wr_req),
     .ref_wr_sel     (ref_wr_sel),
     .ref_wr_addr    (ref_wr_addr),
@@ -325,6 +327,7 @@
     .clk           (clk_core),
     .rst_n         (core_rst_n),
     .test_mode     (test_mode),
+    .llr_enable    (cfg_llr_enable),
     .tap_valid     (tap_valid),
     .tap_index     (tap_index),
     .tap_data      (tap_data),
--- a/rtl/fde_cordic_vec.sv
+++ b/rtl/fde_cordic_vec.sv
@@ -1,4 +1,4 @@
-// Iterative CORDIC angle of a 22-bit complex value, one micro-rotation a cycle.
+// Iterative CORDIC angle and magnitude of a 22-bit complex value, one micro-rotation a cycle.
 module fde_cordic_vec (
   input  logic        clk,
   input  logic        rst_n,
@@ -7,7 +7,8 @@
   input  logic [21:0] in_y,
   output logic        busy,
   output logic        done,
-  output logic [15:0] angle
+  output logic [15:0] angle,
+  output logic [23:0] magnitude        // times the gain of the 16 steps
 );
 
   logic               busy_q;
@@ -101,5 +102,6 @@
   assign busy = busy_q;
   assign done = done_q;
   assign angle = t_q;
+  assign magnitude = x_q;
 
 endmodule
--- a/rtl/fde_noise.sv
+++ b/rtl/fde_noise.sv
@@ -0,0 +1,313 @@
+// Noise estimate of a data block from its trailing UW, and the LLR scale that follows.
+module fde_noise (
+  input  logic               clk,
+  input  logic               rst_n,
+  input  logic               tap_valid,
+  input  logic [4:0]         tap_index,
+  input  logic signed [15:0] tap_re,
+  input  logic signed [15:0] tap_im,
+  input  logic               corr_load,        // the UW taps are all in
+  input  logic               magnitude_valid,
+  input  logic [23:0]        magnitude,
+  output logic               scale_valid,
+  output logic [5:0]         scale_gain,
+  output logic [5:0]         scale_shift       // s + 3
+);
+
+  localparam logic [32:0] RESIDUAL_FLOOR = 33'd64;
+  localparam int MAGNITUDE_BITS = 9;
+  localparam int GAIN_BITS = 6;
+  localparam logic [31:0] UW_I_BITS = 32'h6A1F3C95;
+  localparam logic [31:0] UW_Q_BITS = 32'h33D258E7;
+
+  // LEADING ONE
+  // The bit length is found from a prefix OR in five levels, because a
+  // priority loop maps to a mux chain as long as the word.
+  function automatic logic [32:0] leading_one(input logic [32:0] value);
+    logic [32:0] above;
+    above = value >> 1;
+    for (int span = 1; span < 33; span = span * 2)
+      above = above | (above >> span);
+    leading_one = value & ~above;
+  endfunction
+
+  function automatic logic [5:0] bit_length(input logic [32:0] value);
+    logic [32:0] leading;
+    logic [32:0] selected;
+    leading = leading_one(value);
+    for (int index = 0; index < 6; index++) begin
+      for (int position = 0; position < 33; position++)
+        selected[position] = leading[position] && (((position + 1) >> index) & 1) == 1;
+      bit_length[index] = |selected;
+    end
+  endfunction
+
+  // ROUNDED TAPS
+  // The estimate works on the taps at the soft-symbol scale, rnd(y, 5),
+  // which fit in 12 bits.
+  logic signed [16:0] tap_re_wide;
+  logic signed [16:0] tap_im_wide;
+  logic               soft_valid_q;
+  logic [4:0]         soft_index_q;
+  logic signed [11:0] soft_re_q;
+  logic signed [11:0] soft_im_q;
+  logic signed [17:0] soft_re_wide;
+  logic signed [17:0] soft_im_wide;
+  logic               uw_i_negative;
+  logic               uw_q_negative;
+
+  assign tap_re_wide = 17'(tap_re) + 17'sd16;
+  assign tap_im_wide = 17'(tap_im) + 17'sd16;
+
+  always_ff @(posedge clk) begin
+    soft_index_q <= tap_index;
+    soft_re_q <= 12'(tap_re_wide >>> 5);
+    soft_im_q <= 12'(tap_im_wide >>> 5);
+  end
+
+  assign soft_re_wide = 18'(soft_re_q);
+  assign soft_im_wide = 18'(soft_im_q);
+  assign uw_i_negative = UW_I_BITS[soft_index_q];
+  assign uw_q_negative = UW_Q_BITS[soft_index_q];
+
+  // ENERGY AND CORRELATION
+  // The correlation repeats the phase tracker's on the rounded taps, so that
+  // the residual below is exact and never negative. The squares are taken
+  // in every cycle and added only for a tap.
+  logic               term_valid_q;
+  logic [20:0]        term_re_q;
+  logic [20:0]        term_im_q;
+  logic [26:0]        energy_q;
+  logic signed [17:0] corr_re_q;
+  logic signed [17:0] corr_im_q;
+
+  always_ff @(posedge clk) begin
+    term_re_q <= 21'(soft_re_q * soft_re_q);
+    term_im_q <= 21'(soft_im_q * soft_im_q);
+  end
+
+  // RESIDUAL STEPS
+  // The rounded taps run a cycle behind the phase tracker's, so the steps
+  // count from the cycle after corr_load, when C is complete. W is complete
+  // a cycle later. The gain multiplier takes |Cr|^2 and then |Ci|^2 from
+  // 9-bit digits, lo lo, hi lo and hi hi, and each partial product is taken
+  // off 64 W in place a cycle later.
+  logic [9:0]         step_q;              // one-hot, from the cycle after corr_load
+  logic signed [17:0] corr_pick;
+  logic [16:0]        operand_q;           // |Cr|, then |Ci|
+  logic [8:0]         digit_low;
+  logic [8:0]         digit_high;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      soft_valid_q <= 1'b0;
+      term_valid_q <= 1'b0;
+      energy_q <= 27'd0;
+      corr_re_q <= 18'sd0;
+      corr_im_q <= 18'sd0;
+      step_q <= 10'd0;
+    end else begin
+      soft_valid_q <= tap_valid;
+      term_valid_q <= soft_valid_q;
+      step_q <= {step_q[8:0], corr_load};
+
+      if (step_q[4])
+        energy_q <= 27'd0;
+      else if (term_valid_q)
+        energy_q <= energy_q + 27'(term_re_q) + 27'(term_im_q);
+
+      if (step_q[4]) begin
+        corr_re_q <= 18'sd0;
+        corr_im_q <= 18'sd0;
+      end else if (soft_valid_q) begin
+        corr_re_q <= corr_re_q + (uw_i_negative ? -soft_re_wide : soft_re_wide) + (uw_q_negative ? -soft_im_wide : soft_im_wide);
+        corr_im_q <= corr_im_q + (uw_i_negative ? -soft_im_wide : soft_im_wide) - (uw_q_negative ? -soft_re_wide : soft_re_wide);
+      end
+    end
+  end
+
+  assign corr_pick = step_q[0] ? corr_re_q : corr_im_q;
+  assign digit_low = operand_q[8:0];
+  assign digit_high = {1'b0, operand_q[16:9]};
+
+  always_ff @(posedge clk) begin
+    if (step_q[0] || step_q[3])
+      operand_q <= 17'(corr_pick[17] ? -corr_pick : corr_pick);
+  end
+
+  // GAIN MULTIPLIER
+  // The gain product comes at least 11 cycles after the last digit product.
+  logic        top_valid_q;
+  logic [8:0]  magnitude_top_q;
+  logic [8:0]  table_q;
+  logic [8:0]  factor_a;
+  logic [8:0]  factor_b;
+  logic [17:0] multiple;
+  logic [17:0] product_q;
+
+  always_comb begin
+    if (top_valid_q) begin
+      factor_a = magnitude_top_q;
+      factor_b = table_q;
+    end else begin
+      factor_a = (step_q[1] || step_q[4]) ? digit_low : digit_high;
+      factor_b = (step_q[3] || step_q[6]) ? digit_high : digit_low;
+    end
+  end
+
+  assign multiple = factor_a * factor_b;
+
+  // The product register loads in every cycle, and each product is read
+  // only in the cycle after its factors.
+  always_ff @(posedge clk) begin
+    product_q <= multiple;
+  end
+
+  // RESIDUAL
+  // 64 times the energy less |C|^2 is 64 times the energy that is left after
+  // fitting the word's gain and phase. Every partial sum lies between the
+  // residual and 64 W, so none wraps.
+  logic [32:0] residual_q;
+  logic [32:0] residual_base;
+  logic [32:0] partial;
+
+  assign residual_base = step_q[2] ? {energy_q, 6'd0} : residual_q;
+
+  always_comb begin
+    if (step_q[2] || step_q[5])
+      partial = 33'(product_q);
+    else if (step_q[3] || step_q[6])
+      partial = 33'(product_q) << 10;
+    else
+      partial = 33'(product_q) << 18;
+  end
+
+  always_ff @(posedge clk) begin
+    if (step_q[2] || step_q[3] || step_q[4] || step_q[5] || step_q[6] || step_q[7])
+      residual_q <= residual_base - partial;
+  end
+
+  // RECIPROCAL
+  // The table holds round(2^5 * 496 / (K (32.5 + j))) for the five bits j
+  // below the leading one of the residual, with K the gain of the 16 VEC steps.
+  // The floored residual is held at step 8 and looked up at step 9.
+  logic [32:0] floored_q;
+  logic [32:0] leading;
+  logic [32:0] picked;
+  logic [4:0]  fraction;
+  logic [8:0]  reciprocal;
+  logic [5:0]  length_q;
+
+  always_ff @(posedge clk) begin
+    if (step_q[8])
+      floored_q <= (residual_q < RESIDUAL_FLOOR) ? RESIDUAL_FLOOR : residual_q;
+  end
+
+  always_comb begin
+    leading = leading_one(floored_q);
+    for (int index = 0; index < 5; index++) begin
+      picked = 33'd0;
+      for (int position = 5; position < 33; position++)
+        picked[position] = leading[position] & floored_q[position - 5 + index];
+      fraction[index] = |picked;
+    end
+  end
+
+  always_comb begin
+    case (fraction)
+      5'd0:    reciprocal = 9'd297;
+      5'd1:    reciprocal = 9'd288;
+      5'd2:    reciprocal = 9'd279;
+      5'd3:    reciprocal = 9'd272;
+      5'd4:    reciprocal = 9'd264;
+      5'd5:    reciprocal = 9'd257;
+      5'd6:    reciprocal = 9'd250;
+      5'd7:    reciprocal = 9'd244;
+      5'd8:    reciprocal = 9'd238;
+      5'd9:    reciprocal = 9'd232;
+      5'd10:   reciprocal = 9'd227;
+      5'd11:   reciprocal = 9'd222;
+      5'd12:   reciprocal = 9'd217;
+      5'd13:   reciprocal = 9'd212;
+      5'd14:   reciprocal = 9'd207;
+      5'd15:   reciprocal = 9'd203;
+      5'd16:   reciprocal = 9'd199;
+      5'd17:   reciprocal = 9'd195;
+      5'd18:   reciprocal = 9'd191;
+      5'd19:   reciprocal = 9'd187;
+      5'd20:   reciprocal = 9'd184;
+      5'd21:   reciprocal = 9'd180;
+      5'd22:   reciprocal = 9'd177;
+      5'd23:   reciprocal = 9'd174;
+      5'd24:   reciprocal = 9'd171;
+      5'd25:   reciprocal = 9'd168;
+      5'd26:   reciprocal = 9'd165;
+      5'd27:   reciprocal = 9'd162;
+      5'd28:   reciprocal = 9'd159;
+      5'd29:   reciprocal = 9'd157;
+      5'd30:   reciprocal = 9'd154;
+      default: reciprocal = 9'd152;
+    endcase
+  end
+
+  always_ff @(posedge clk) begin
+    if (step_q[9]) begin
+      table_q <= reciprocal;
+      length_q <= bit_length(floored_q);
+    end
+  end
+
+  // GAIN
+  // The magnitude keeps its leading nine bits, a cycle before the product.
+  // A 22-bit correlation gives a magnitude below 2^23 after the CORDIC gain,
+  // so bit 23 is always clear.
+  logic [4:0]  magnitude_length;
+  logic [3:0]  magnitude_shift;
+  logic        gain_valid_q;
+  logic [3:0]  magnitude_shift_q;
+
+  assign magnitude_length = 5'(bit_length(33'(magnitude[22:0])));
+
+  assign magnitude_shift = (magnitude_length > 5'(MAGNITUDE_BITS)) ? 4'(magnitude_length - 5'(MAGNITUDE_BITS)) : 4'd0;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      top_valid_q <= 1'b0;
+      gain_valid_q <= 1'b0;
+    end else begin
+      top_valid_q <= magnitude_valid;
+      gain_valid_q <= top_valid_q;
+    end
+  end
+
+  // The top bits load in every cycle and are read only in the cycle after
+  // magnitude_valid.
+  always_ff @(posedge clk) begin
+    magnitude_top_q <= 9'(magnitude[22:0] >> magnitude_shift);
+    if (magnitude_valid)
+      magnitude_shift_q <= magnitude_shift;
+  end
+
+  // MANTISSA AND SHIFT
+  // Below -2 the mantissa is at least 32, and every nonzero symbol saturates
+  // at -2 too. The shift leaves as s + 3, which is at least 1.
+  logic [4:0]        product_length;
+  logic [3:0]        gain_shift;
+  logic signed [7:0] shift;
+
+  assign product_length = 5'(bit_length(33'(product_q)));
+
+  assign gain_shift = (product_length > 5'(GAIN_BITS)) ? 4'(product_length - 5'(GAIN_BITS)) : 4'd0;
+  assign shift = 8'(length_q) + 8'sd9 - 8'(magnitude_shift_q) - 8'(gain_shift);
+
+  assign scale_valid = gain_valid_q;
+  assign scale_gain = 6'(product_q >> gain_shift);
+  assign scale_shift = (shift < -8'sd2) ? 6'd1 : 6'(shift + 8'sd3);
+
+  // CHECKS
+  always @(posedge clk) begin
+    assert (!(magnitude_valid && magnitude[23]));
+    assert (!(top_valid_q && step_q[9:1] != 9'd0));
+  end
+
+endmodule
--- a/rtl/fde_offset.sv
+++ b/rtl/fde_offset.sv
@@ -206,14 +206,15 @@
   end
 
   fde_cordic_vec u_vec (
-    .clk   (clk),
-    .rst_n (rst_n),
-    .start (vec_start),
-    .in_x  (22'(acc_r_q[vec_ctx])),
-    .in_y  (22'(acc_i_q[vec_ctx])),
-    .busy  (vec_busy),
-    .done  (vec_done),
-    .angle (vec_angle)
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .start     (vec_start),
+    .in_x      (22'(acc_r_q[vec_ctx])),
+    .in_y      (22'(acc_i_q[vec_ctx])),
+    .busy      (vec_busy),
+    .done      (vec_done),
+    .angle     (vec_angle),
+    .magnitude ()
   );
 
   // ESTIMATES
--- a/rtl/fde_phase.sv
+++ b/rtl/fde_phase.sv
@@ -1,8 +1,9 @@
-// Phase tracker: removes each block's residual phase and sends its soft symbols east.
+// Phase tracker: removes each block's residual phase and sends its soft symbols or LLRs east.
 module fde_phase (
   input  logic             clk,
   input  logic             rst_n,
   input  logic             test_mode,
+  input  logic             llr_enable,
   input  logic             tap_valid,
   input  logic [4:0]       tap_index,
   input  logic [31:0]      tap_data,
@@ -33,7 +34,7 @@
   localparam logic [31:0] UW_I_BITS = 32'h6A1F3C95;
   localparam logic [31:0] UW_Q_BITS = 32'h33D258E7;
   localparam int QUEUE_DEPTH = 4;       // three blocks in slots and one leaving
-  localparam int FIFO_DEPTH = 12;       // symbols between the rotator and the port
+  localparam int FIFO_DEPTH = 14;       // symbols between the rotator and the port
 
   // TRAILING UW CORRELATION
   // Each sum stays inside 22 bits: a term reaches 65536 only where the UW
@@ -101,16 +102,38 @@
   logic        vec_busy;
   logic        vec_done;
   logic [15:0] vec_angle;
+  logic [23:0] vec_magnitude;
 
   fde_cordic_vec u_vec (
-    .clk    (clk),
-    .rst_n  (rst_n),
-    .start  (vec_start),
-    .in_x   (corr_re_q),
-    .in_y   (corr_im_q),
-    .busy   (vec_busy),
-    .done   (vec_done),
-    .angle  (vec_angle)
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .start     (vec_start),
+    .in_x      (corr_re_q),
+    .in_y      (corr_im_q),
+    .busy      (vec_busy),
+    .done      (vec_done),
+    .angle     (vec_angle),
+    .magnitude (vec_magnitude)
+  );
+
+  // NOISE ESTIMATE
+  logic        scale_valid;
+  logic [5:0]  scale_gain;
+  logic [5:0]  scale_shift;
+
+  fde_noise u_noise (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .tap_valid       (tap_valid_q),
+    .tap_index       (tap_index_q),
+    .tap_re          (tap_re_q),
+    .tap_im          (tap_im_q),
+    .corr_load       (vec_start),
+    .magnitude_valid (vec_done),
+    .magnitude       (vec_magnitude),
+    .scale_valid     (scale_valid),
+    .scale_gain      (scale_gain),
+    .scale_shift     (scale_shift)
   );
 
   // BLOCK QUEUE
@@ -123,6 +146,10 @@
   logic [7:0]  entry_tag      [QUEUE_DEPTH];
   logic [15:0] entry_previous [QUEUE_DEPTH];   // theta_prev
   logic [15:0] entry_delta    [QUEUE_DEPTH];
+  logic        entry_llr      [QUEUE_DEPTH];   // LLR_CONTROL.enable at the start
+  logic [5:0]  entry_gain     [QUEUE_DEPTH];
+  logic [5:0]  entry_shift    [QUEUE_DEPTH];   // s + 3
+  logic [1:0]  scale_entry_q;
   logic [2:0]  push_ptr_q;
   logic [2:0]  drain_ptr_q;
   logic [2:0]  out_ptr_q;
@@ -165,10 +192,19 @@
       entry_last[push_entry] <= start_last;
       entry_carrier[push_entry] <= start_carrier;
       entry_tag[push_entry] <= start_tag;
+      entry_llr[push_entry] <= llr_enable;
     end
     if (vec_done && pending_q) begin
       entry_previous[push_entry] <= theta_previous;
       entry_delta[push_entry] <= vec_angle - theta_previous;
+      scale_entry_q <= push_entry;
+    end
+
+    // The scale lands two cycles after the push, at least 11 cycles before
+    // the block's first symbol can leave the rotator.
+    if (scale_valid) begin
+      entry_gain[scale_entry_q] <= scale_gain;
+      entry_shift[scale_entry_q] <= scale_shift;
     end
   end
 
@@ -182,6 +218,7 @@
   logic [5:0]  read_index_q;
   logic [1:0]  gap_q;
   logic [4:0]  reserved_q;               // FIFO places taken by issued reads
+  logic [4:0]  read_room;
   logic        issue;
   logic        fifo_pop;
   logic [1:0]  read_rotation;
@@ -194,11 +231,23 @@
 
   assign drain_entry = drain_ptr_q[1:0];
   assign drain_valid = drain_ptr_q != push_ptr_q;
-  assign rd_req = drain_valid && gap_q == 2'd0 && reserved_q <= 5'(FIFO_DEPTH - 4);
+  assign rd_req = drain_valid && gap_q == 2'd0 && reserved_q <= read_room;
   assign rd_addr = {entry_slot[drain_entry], read_index_q};
   assign issue = rd_req && rd_gnt;
   assign read_rotation = read_index_q[5:4] + read_index_q[3:2] + read_index_q[1:0];
 
+  // Soft-symbol reads leave the room of a 12-entry FIFO, so that their
+  // timing at the east port is the base revision's. LLR reads also use the
+  // two entries that cover their two extra pipeline stages, or the drain
+  // would slow down and take more engine slots from the next block.
+  //
+  // LLR symbols reach the FIFO two cycles after soft symbols of the same
+  // read would, so a soft read must come at least six cycles after an LLR
+  // read. The rooms see to that: past its first few reads a drain is held
+  // by its room, so its last LLR read finds exactly 10 places taken and
+  // leaves 14, and at one pop a cycle a soft read finds 8 six cycles later.
+  assign read_room = entry_llr[drain_entry] ? 5'(FIFO_DEPTH - 4) : 5'(FIFO_DEPTH - 6);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       drain_ptr_q <= 3'd0;
@@ -279,7 +328,7 @@
   end
 
   // The group register is clocked only when a read lands, and the FIFO only
-  // when a symbol leaves the rotator.
+  // when a symbol is written to it.
   logic group_clk;
   logic fifo_clk;
 
@@ -312,20 +361,20 @@
   logic        rot_valid;
   logic [15:0] rot_x;
   logic [15:0] rot_y;
-  logic        rot_tag_unused;
+  logic [2:0]  rot_tag;                  // LLR mode and queue entry
 
-  fde_cordic_rot #(.TAG_WIDTH(1)) u_rot (
+  fde_cordic_rot #(.TAG_WIDTH(3)) u_rot (
     .clk       (clk),
     .rst_n     (rst_n),
     .in_valid  (feed_valid_q),
     .in_x      (group_q[select_q][15:0]),
     .in_y      (group_q[select_q][31:16]),
     .in_angle  (angle_q[23:8]),
-    .in_tag    (1'b0),
+    .in_tag    ({entry_llr[group_entry_q], group_entry_q}),
     .out_valid (rot_valid),
     .out_x     (rot_x),
     .out_y     (rot_y),
-    .out_tag   (rot_tag_unused)
+    .out_tag   (rot_tag)
   );
 
   // SOFT SYMBOLS
@@ -340,6 +389,79 @@
       soft_symbol = rounded[7:0];
   endfunction
 
+  // LLR SCALING
+  // Product of the rotated value and the block's gain mantissa, then
+  // rnd(x, s), clamped to +-127. The product is taken times 8 so that
+  // shifts from -2 up are all right shifts by s + 3, done as
+  // ((x >>> (s + 2)) + 1) >>> 1.
+  logic               soft_write;
+  logic               llr_product_load;
+  logic               llr_product_clk;
+  logic               llr_product_valid_q;
+  logic signed [21:0] llr_re_q;
+  logic signed [21:0] llr_im_q;
+  logic [5:0]         llr_shift_q;
+  logic               llr_value_clk;
+  logic               llr_value_valid_q;
+  logic [15:0]        llr_value_q;
+  logic               fifo_write;
+  logic [15:0]        fifo_data;
+
+  assign soft_write = rot_valid && !rot_tag[2];
+  assign llr_product_load = rot_valid && rot_tag[2];
+
+  function automatic logic [7:0] llr_value(input logic signed [21:0] product, input logic [5:0] shift);
+    logic signed [24:0] scaled;
+    logic signed [24:0] floored;
+    logic signed [24:0] rounded;
+    scaled = {product, 3'd0};
+    floored = scaled >>> (shift - 6'd1);
+    rounded = (floored + 25'sd1) >>> 1;
+    if (rounded > 25'sd127)
+      llr_value = 8'h7f;
+    else if (rounded < -25'sd127)
+      llr_value = 8'h81;
+    else
+      llr_value = rounded[7:0];
+  endfunction
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      llr_product_valid_q <= 1'b0;
+      llr_value_valid_q <= 1'b0;
+    end else begin
+      llr_product_valid_q <= llr_product_load;
+      llr_value_valid_q <= llr_product_valid_q;
+    end
+  end
+
+  fde_clock_gate u_llr_product_gate (
+    .clk       (clk),
+    .enable    (llr_product_load),
+    .test_mode (test_mode),
+    .gated_clk (llr_product_clk)
+  );
+
+  always_ff @(posedge llr_product_clk) begin
+    llr_re_q <= 22'(signed'(rot_x)) * 22'(signed'({1'b0, entry_gain[rot_tag[1:0]]}));
+    llr_im_q <= 22'(signed'(rot_y)) * 22'(signed'({1'b0, entry_gain[rot_tag[1:0]]}));
+    llr_shift_q <= entry_shift[rot_tag[1:0]];
+  end
+
+  fde_clock_gate u_llr_value_gate (
+    .clk       (clk),
+    .enable    (llr_product_valid_q),
+    .test_mode (test_mode),
+    .gated_clk (llr_value_clk)
+  );
+
+  always_ff @(posedge llr_value_clk) begin
+    llr_value_q <= {llr_value(llr_im_q, llr_shift_q), llr_value(llr_re_q, llr_shift_q)};
+  end
+
+  assign fifo_write = soft_write || llr_value_valid_q;
+  assign fifo_data = llr_value_valid_q ? llr_value_q : {soft_symbol(rot_y), soft_symbol(rot_x)};
+
   // SYMBOL FIFO
   logic [15:0] fifo_q [FIFO_DEPTH];
   logic [3:0]  fifo_write_q;
@@ -355,23 +477,23 @@
       fifo_read_q <= 4'd0;
       fifo_count_q <= 5'd0;
     end else begin
-      if (rot_valid)
+      if (fifo_write)
         fifo_write_q <= fifo_write_q == 4'(FIFO_DEPTH - 1) ? 4'd0 : fifo_write_q + 4'd1;
       if (fifo_pop)
         fifo_read_q <= fifo_read_q == 4'(FIFO_DEPTH - 1) ? 4'd0 : fifo_read_q + 4'd1;
-      fifo_count_q <= fifo_count_q + (rot_valid ? 5'd1 : 5'd0) - (fifo_pop ? 5'd1 : 5'd0);
+      fifo_count_q <= fifo_count_q + (fifo_write ? 5'd1 : 5'd0) - (fifo_pop ? 5'd1 : 5'd0);
     end
   end
 
   fde_clock_gate u_fifo_gate (
     .clk       (clk),
-    .enable    (rot_valid),
+    .enable    (fifo_write),
     .test_mode (test_mode),
     .gated_clk (fifo_clk)
   );
 
   always_ff @(posedge fifo_clk) begin
-    fifo_q[fifo_write_q] <= {soft_symbol(rot_y), soft_symbol(rot_x)};
+    fifo_q[fifo_write_q] <= fifo_data;
   end
 
   // EAST PORT
@@ -458,7 +580,8 @@
     assert (!(start && pending_q));
     assert (!(vec_start && vec_busy));
     assert (!(start && 3'(push_ptr_q - out_ptr_q) >= 3'(QUEUE_DEPTH)));
-    assert (!(rot_valid && !fifo_pop && fifo_count_q == 5'(FIFO_DEPTH)));
+    assert (!(fifo_write && !fifo_pop && fifo_count_q == 5'(FIFO_DEPTH)));
+    assert (!(soft_write && llr_value_valid_q));
   end
 
 endmodule
--- a/rtl/fde_regs.sv
+++ b/rtl/fde_regs.sv
@@ -18,6 +18,7 @@
   output logic        cfg_enable,
   output logic        cfg_ref_active,
   output logic [31:0] cfg_noise,
+  output logic        cfg_llr_enable,
 
   // REFERENCE WRITES
   output logic        ref_wr_req,
@@ -44,6 +45,7 @@
   localparam logic [15:0] ADDR_REF_DATA  = 16'h0014;
   localparam logic [15:0] ADDR_BURSTS    = 16'h0018;
   localparam logic [15:0] ADDR_BLOCKS    = 16'h001C;
+  localparam logic [15:0] ADDR_LLR_CONTROL = 16'h0020;
   localparam logic [31:0] ID_VALUE       = 32'h0FDE_0001;
 
   // CROSS-DOMAIN RESETS
@@ -138,6 +140,7 @@
   logic wr_noise;
   logic wr_ref_addr;
   logic wr_ref_data;
+  logic wr_llr_control;
   logic ref_accept;
   logic ref_refuse;
 
@@ -146,6 +149,7 @@
   assign wr_noise    = commit && write_q && addr_q == ADDR_NOISE;
   assign wr_ref_addr = commit && write_q && addr_q == ADDR_REF_ADDR;
   assign wr_ref_data = commit && write_q && addr_q == ADDR_REF_DATA;
+  assign wr_llr_control = commit && write_q && addr_q == ADDR_LLR_CONTROL;
   assign ref_refuse  = wr_ref_data && ref_busy[!cfg_ref_active];
   assign ref_accept  = wr_ref_data && !ref_busy[!cfg_ref_active];
 
@@ -185,6 +189,7 @@
       cfg_enable       <= 1'b0;
       cfg_ref_active   <= 1'b0;
       cfg_noise        <= 32'd0;
+      cfg_llr_enable   <= 1'b0;
       ref_addr         <= 8'd0;
       status_overflow  <= 1'b0;
       status_stray     <= 1'b0;
@@ -201,6 +206,9 @@
       if (wr_noise)
         cfg_noise <= wdata_q;
 
+      if (wr_llr_control)
+        cfg_llr_enable <= wdata_q[0];
+
       if (wr_ref_addr)
         ref_addr <= wdata_q[7:0];
       else if (ref_wait && ref_wr_done)
@@ -235,6 +243,7 @@
       ADDR_REF_ADDR: read_value = {24'd0, ref_addr};
       ADDR_BURSTS:  read_value = bursts;
       ADDR_BLOCKS:  read_value = blocks;
+      ADDR_LLR_CONTROL: read_value = {31'd0, cfg_llr_enable};
       default:      read_value = 32'd0;
     endcase
   end
--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -120,6 +120,8 @@
   bit          latency_run = 0;
   bit          first_block_run = 0;
   bit          latency_trace = 0;     // +latency_trace prints the latency of every block
+  int          llr_setting = 1;       // +llr=0 leaves LLR_CONTROL.enable clear
+  bit          llr_run = 1;
   int unsigned seed = 1;
   real         period_ns = 12.121;
   longint      core_half_ps = 6061;
@@ -128,6 +130,7 @@
   // CASE DATA
   logic [39:0] west_mem [WEST_DEPTH];
   logic [31:0] east_mem [EAST_DEPTH];
+  logic [31:0] east_llr_mem [EAST_DEPTH];
   logic [31:0] ref_mem [512];
   logic [31:0] cfg [16];
   int          west_lines = 0;
@@ -167,6 +170,7 @@
   longint      west_last_accept_cycle = 0;
   longint      west_last_accept_ps = 0;
   longint      block_end_cycle [BLOCK_DEPTH];
+  longint      block_end_ps [BLOCK_DEPTH];
   longint      training_end_cycle [BURST_DEPTH];
 
   // EAST STATE
@@ -184,6 +188,22 @@
   longint      stall_cycles = 0;
   bit          stall_done = 0;
 
+  // LLR ENABLE
+  // Each block is sent in the format that LLR_CONTROL.enable selects when the
+  // phase tracker takes it, between its last sample and its first symbol.
+  // Writes are kept with their request and acknowledge times, and a block
+  // may take any value that was in force in that window.
+  localparam int LLR_DEPTH = 4096;
+  longint      llr_change_req_ps [LLR_DEPTH];
+  longint      llr_change_ack_ps [LLR_DEPTH];
+  bit          llr_change_value [LLR_DEPTH];
+  int          llr_changes = 0;
+  bit          llr_value = 0;
+  logic [1:0]  block_formats [BLOCK_DEPTH];   // bit 1 LLR, bit 0 soft symbols, still possible
+  int          blocks_llr = 0;
+  int          blocks_soft = 0;
+  int          blocks_either = 0;
+
   // FIGURES
   int          latency_max = 0;
   int          latency_block = -1;
@@ -343,6 +363,8 @@
   task automatic clear_case_state();
     for (int index = 0; index < BLOCK_DEPTH; index++) begin
       block_end_cycle[index] = -1;
+      block_end_ps[index] = -1;
+      block_formats[index] = 2'b00;
       block_first_cycle[index] = -1;
       block_done[index] = 0;
     end
@@ -364,6 +386,12 @@
     $readmemh({base, "_west.hex"}, west_mem);
     $readmemh({base, "_east.hex"}, east_mem);
     $readmemh({base, "_ref.hex"}, ref_mem);
+    if (llr_run || case_name.substr(0, 5) == "final_") begin
+      // Bits 29:28 of an east line are zero, so this word stands for a missing line.
+      for (int index = 0; index < EAST_DEPTH; index++) east_llr_mem[index] = 32'hFFFF_FFFF;
+      if (case_name.substr(0, 5) == "final_") $readmemh({base, "_llr.hex"}, east_llr_mem);
+      else $readmemh({"tests/cases/final_", case_name, "_llr.hex"}, east_llr_mem);
+    end
     noise_value = cfg[0];
     west_lines = int'(cfg[1]);
     east_lines = int'(cfg[2]);
@@ -371,6 +399,10 @@
     blocks_per_burst = int'(cfg[5]);
     if (west_lines <= 0 || west_lines > WEST_DEPTH || east_lines < 0 || east_lines > EAST_DEPTH)
       fail($sformatf("case %s is missing or out of range (west %0d, east %0d lines)", case_name, west_lines, east_lines));
+    else if ((llr_run || case_name.substr(0, 5) == "final_") && east_lines > 0 &&
+             (east_llr_mem[0] == 32'hFFFF_FFFF || east_llr_mem[east_lines - 1] == 32'hFFFF_FFFF ||
+              (east_lines < EAST_DEPTH && east_llr_mem[east_lines] != 32'hFFFF_FFFF)))
+      fail($sformatf("case %s: the LLR file does not hold %0d lines", case_name, east_lines));
   endtask
 
   // Burst handling as the block specification states it, applied to the whole west
@@ -516,6 +548,11 @@
                          case_name, block * SYMBOLS + symbol, block, symbol, expected[31:16], fields[31:16]));
           return;
         end
+        if ((llr_run || case_name.substr(0, 5) == "final_") && east_llr_mem[block * SYMBOLS + symbol][31:16] !== fields[31:16]) begin
+          fail($sformatf("case %s: LLR line %0d (block %0d symbol %0d) has flags and fields %h, the west stream gives %h",
+                         case_name, block * SYMBOLS + symbol, block, symbol, east_llr_mem[block * SYMBOLS + symbol][31:16], fields[31:16]));
+          return;
+        end
       end
     end
   endtask
@@ -623,11 +660,41 @@
     if (flags[MALFORMED]) note_sticky(2, time_ps);
     if (flags[TRAINING_END]) training_end_cycle[line_burst[line]] = cycle;
     if (flags[BLOCK_END]) block_end_cycle[line_block[line]] = cycle;
+    if (flags[BLOCK_END]) block_end_ps[line_block[line]] = time_ps;
+  endfunction
+
+  // Formats that a block may be sent in, from the LLR_CONTROL writes that
+  // met the window between its last sample and its first symbol.
+  function automatic logic [1:0] llr_formats(int block);
+    logic [1:0] formats;
+    bit earlier;
+    earlier = 0;
+    for (int index = 0; index < llr_changes; index++)
+      if (llr_change_ack_ps[index] < block_end_ps[block]) earlier = llr_change_value[index];
+    formats = earlier ? 2'b10 : 2'b01;
+    for (int index = 0; index < llr_changes; index++)
+      if (llr_change_ack_ps[index] >= block_end_ps[block] && llr_change_req_ps[index] <= now_ps())
+        formats = formats | (llr_change_value[index] ? 2'b10 : 2'b01);
+    return formats;
+  endfunction
+
+  function automatic void note_llr_change(bit value, longint request_ps, longint ack_ps);
+    if (llr_changes < LLR_DEPTH) begin
+      llr_change_req_ps[llr_changes] = request_ps;
+      llr_change_ack_ps[llr_changes] = ack_ps;
+      llr_change_value[llr_changes] = value;
+      llr_changes++;
+    end else begin
+      fail("too many LLR_CONTROL writes for the bench's record");
+    end
+    llr_value = value;
   endfunction
 
   function automatic void east_observe();
     logic [31:0] seen;
     logic [31:0] expected;
+    logic [31:0] expected_llr;
+    logic [1:0] agreeing;
     int block;
     int symbol;
     int latency;
@@ -651,12 +718,32 @@
       end
       block = east_index / SYMBOLS;
       symbol = east_index % SYMBOLS;
+      if (symbol == 0) block_formats[block] = llr_formats(block);
       expected = east_mem[east_index];
-      if (seen !== expected)
-        fail($sformatf("east line %0d (block %0d, symbol %0d): expected first %b last %b carrier %0d tag %h i %0d q %0d, seen first %b last %b carrier %0d tag %h i %0d q %0d",
-                       east_index, block, symbol,
-                       expected[31], expected[30], expected[27:24], expected[23:16], $signed(expected[15:8]), $signed(expected[7:0]),
-                       seen[31], seen[30], seen[27:24], seen[23:16], $signed(seen[15:8]), $signed(seen[7:0])));
+      expected_llr = east_llr_mem[east_index];
+      agreeing = {block_formats[block][1] && seen === expected_llr, block_formats[block][0] && seen === expected};
+      if (agreeing == 2'b00) begin
+        if (block_formats[block][1])
+          fail($sformatf("east line %0d (block %0d, symbol %0d): expected LLR first %b last %b carrier %0d tag %h i %0d q %0d, seen first %b last %b carrier %0d tag %h i %0d q %0d%s",
+                         east_index, block, symbol,
+                         expected_llr[31], expected_llr[30], expected_llr[27:24], expected_llr[23:16], $signed(expected_llr[15:8]), $signed(expected_llr[7:0]),
+                         seen[31], seen[30], seen[27:24], seen[23:16], $signed(seen[15:8]), $signed(seen[7:0]),
+                         block_formats[block][0] ? $sformatf(", or soft i %0d q %0d", $signed(expected[15:8]), $signed(expected[7:0])) : ""));
+        else
+          fail($sformatf("east line %0d (block %0d, symbol %0d): expected first %b last %b carrier %0d tag %h i %0d q %0d, seen first %b last %b carrier %0d tag %h i %0d q %0d",
+                         east_index, block, symbol,
+                         expected[31], expected[30], expected[27:24], expected[23:16], $signed(expected[15:8]), $signed(expected[7:0]),
+                         seen[31], seen[30], seen[27:24], seen[23:16], $signed(seen[15:8]), $signed(seen[7:0])));
+      end else begin
+        block_formats[block] = agreeing;
+      end
+      if (symbol == SYMBOLS - 1) begin
+        case (block_formats[block])
+          2'b10:   blocks_llr++;
+          2'b01:   blocks_soft++;
+          default: blocks_either++;
+        endcase
+      end
       east_checked++;
       if (symbol == 0) begin
         block_first_cycle[block] = cycle;
@@ -664,11 +751,14 @@
           fail($sformatf("block %0d leaves the east port before its last sample was accepted", block));
         end else begin
           latency = int'(cycle - block_end_cycle[block]);
-          latency_count++;
-          if (latency > latency_max) begin
-            latency_max = latency;
-            latency_block = block;
-            latency_case = case_name;
+          // Latency counts only while e_ready stays high.
+          if (ready_mode == 0) begin
+            latency_count++;
+            if (latency > latency_max) begin
+              latency_max = latency;
+              latency_block = block;
+              latency_case = case_name;
+            end
           end
           if (latency_trace)
             $display("LATENCY block %0d burst %0d carrier %0d tag %h number %0d: last sample at cycle %0d, first symbol at cycle %0d, %0d cycles",
@@ -808,6 +898,12 @@
     reg_write(REG_CONTROL, {27'h0, ref_active, 3'b000, enable_bit});
   endtask
 
+  task automatic write_llr_control(input bit value);
+    reg_write(REG_LLR_CONTROL, {31'h0, value});
+    if (host_aborted) fail("the LLR_CONTROL write was not acknowledged");
+    else note_llr_change(value, host_req_ps, host_ack_ps);
+  endtask
+
   // STATUS AND COUNTER EXPECTATIONS
 
   // 1 when the bit must be set, 0 when it must be clear, 2 when the read may have met the event.
@@ -944,7 +1040,7 @@
     reg_expect(REG_ID, ID_VALUE, what);
     reg_expect(REG_NOISE, noise_value, what);
     reg_expect(REG_CONTROL, {27'h0, ref_active, 3'b000, enable_bit}, what);
-    reg_expect(REG_LLR_CONTROL, 32'h0, what);
+    reg_expect(REG_LLR_CONTROL, {31'h0, llr_value}, what);
     reg_read(REG_REF_ADDR, data);
     reg_write(REG_REF_ADDR, {24'h0, data[7:0] + 8'd77});
     reg_expect(REG_REF_ADDR, {24'h0, data[7:0] + 8'd77}, what);
@@ -1062,6 +1158,12 @@
             default: duty = 900;
           endcase
           phase = 64 + int'(random_east() % 512);
+          // Mode 3 adds stalls long enough to queue finished blocks in the
+          // phase tracker, so that they drain back to back.
+          if (ready_mode == 3 && random_east() % 2 == 0) begin
+            duty = 0;
+            phase = 1500 + int'(random_east() % 1500);
+          end
         end
         phase--;
         e_ready = (random_east() % 1000) < duty;
@@ -1097,6 +1199,7 @@
     expect_ready_low = 0;
     sticky_reset();
     note_open_count(0, core_reset_ps);
+    note_llr_change(0, core_reset_ps, core_reset_ps);
   endfunction
 
   task automatic pulse_core_reset(longint at_ps);
@@ -1257,6 +1360,10 @@
   task automatic program_block();
     reg_write(REG_NOISE, noise_value);
     reg_expect(REG_NOISE, noise_value, "NOISE");
+    if (llr_run) begin
+      write_llr_control(1);
+      reg_expect(REG_LLR_CONTROL, 32'h1, "LLR_CONTROL");
+    end
     enable_bit = 1;
     write_control();
     reg_expect(REG_CONTROL, {27'h0, ref_active, 3'b000, enable_bit}, "CONTROL");
@@ -1374,7 +1481,71 @@
     if (errors > 0) return;
     reg_expect(REG_ID, ID_VALUE, "access in the first clk_reg cycle after the reset between cases");
     reg_expect(REG_CONTROL, 32'h0, "CONTROL after the reset between cases");
-    run_traffic();
+    reg_expect(REG_LLR_CONTROL, 32'h0, "LLR_CONTROL after the reset between cases");
+    latency_run = (case_name == "latency");
+    first_block_run = (case_name == "first_block");
+    if (case_name == "final_llr") run_llr();
+    else run_traffic();
+  endtask
+
+  // Bursts one at a time, each once the block is idle and with the enable
+  // that bit b of word 15 gives burst b, for the first word 9 bursts. The
+  // enable is then set for the interleaved bursts that follow, and turns over
+  // at random while they run with e_ready toggling and stalling, so that
+  // blocks of both formats queue behind each other.
+  task automatic run_llr();
+    int single;
+    int line;
+    int turns;
+    int llr_before;
+    int soft_before;
+    bit value;
+
+    single = int'(cfg[9]);
+    if (single <= 0 || single >= burst_total) begin
+      fail($sformatf("case %s: word 9 gives %0d single bursts of %0d", case_name, single, burst_total));
+      return;
+    end
+    load_first_copy(0);
+    program_block();
+    east_index = 0;
+    east_end = east_lines;
+    ready_mode = 0;
+    west_hold = burst_first_line[0];
+    start_west(0, west_lines);
+    load_second_copy();
+
+    for (int burst = 0; burst <= single; burst++) begin
+      line = burst_first_line[burst];
+      while (west_waiting_at != line) core_cycles(1);
+      while (east_index < blocks_before(line) * SYMBOLS) core_cycles(1);
+      core_cycles(40);
+      value = (burst < single) ? cfg[15][burst] : 1'b1;
+      write_llr_control(value);
+      reg_expect(REG_LLR_CONTROL, {31'h0, value}, "LLR_CONTROL between bursts");
+      west_hold = (burst < single) ? burst_first_line[burst + 1] : -1;
+    end
+
+    ready_mode = 3;
+    turns = 0;
+    llr_before = blocks_llr;
+    soft_before = blocks_soft;
+    while (!traffic_finished()) begin
+      core_cycles(100 + int'(random_reset() % 700));
+      if (traffic_finished()) break;
+      if (random_reset() % 4 == 0) begin
+        poll_registers("LLR enable turning over");
+      end else begin
+        write_llr_control(!llr_value);
+        turns++;
+      end
+    end
+    core_cycles(300);
+    $display("enable turned over %0d times: %0d blocks as LLRs, %0d as soft symbols", turns,
+             blocks_llr - llr_before, blocks_soft - soft_before);
+    if (blocks_llr == llr_before || blocks_soft == soft_before)
+      fail("the interleaved bursts did not leave in both formats");
+    final_checks();
   endtask
 
   // Reset values, masks, read-only and unlisted addresses, before any traffic.
@@ -1400,6 +1571,7 @@
     reg_write(REG_BURSTS, 32'hFFFF_FFFF);
     reg_write(REG_BLOCKS, 32'hFFFF_FFFF);
     reg_write(REG_LLR_CONTROL, 32'hFFFF_FFFF);
+    note_llr_change(1, host_req_ps, host_ack_ps);
     reg_write(REG_LLR_SCALE, 32'hFFFF_FFFF);
     reg_write(REG_STATUS, 32'hFFFF_FFFF);
     for (int index = 0; index < 8; index++) reg_expect(unlisted[index], 32'h0, "unlisted address ignores writes");
@@ -1410,8 +1582,11 @@
     reg_expect(REG_REF_ADDR, 32'h0, "REF_ADDR after writes elsewhere");
     reg_expect(REG_BURSTS, 32'h0, "BURSTS ignores writes");
     reg_expect(REG_BLOCKS, 32'h0, "BLOCKS ignores writes");
-    reg_expect(REG_LLR_CONTROL, 32'h0, "LLR_CONTROL ignores writes");
+    reg_expect(REG_LLR_CONTROL, 32'h1, "LLR_CONTROL keeps bit 0 only");
     reg_expect(REG_LLR_SCALE, 32'h0, "LLR_SCALE ignores writes");
+    write_llr_control(0);
+    reg_expect(REG_LLR_CONTROL, 32'h0, "LLR_CONTROL cleared");
+    reg_expect(REG_CONTROL, 32'h0, "CONTROL after LLR_CONTROL writes");
 
     reg_write(REG_CONTROL, 32'hFFFF_FFFF);
     reg_expect(REG_CONTROL, 32'h0000_0011, "CONTROL keeps bits 0 and 4 only");
@@ -1449,6 +1624,7 @@
     load_references(1);
     reg_write(REG_NOISE, noise_value);
     reg_expect(REG_NOISE, noise_value, "NOISE");
+    if (llr_run) write_llr_control(1);
     other_copy = 1 - copy_with_a;
     east_index = 0;
     east_end = east_lines;
@@ -1552,6 +1728,7 @@
 
     reg_expect(REG_ID, ID_VALUE, "access in the first clk_reg cycle after the reset");
     reg_expect(REG_CONTROL, 32'h0, "CONTROL after the reset");
+    reg_expect(REG_LLR_CONTROL, 32'h0, "LLR_CONTROL after the reset");
     reg_expect(REG_STATUS, 32'h0, "STATUS after the reset");
     reg_expect(REG_BURSTS, 32'h0, "BURSTS after the reset");
     reg_expect(REG_BLOCKS, 32'h0, "BLOCKS after the reset");
@@ -1598,6 +1775,7 @@
     reg_expect(REG_ID, ID_VALUE, "access in the first clk_reg cycle after the register reset");
     reg_expect(REG_CONTROL, {27'h0, ref_active, 3'b000, enable_bit}, "CONTROL after a register reset");
     reg_expect(REG_NOISE, noise_value, "NOISE after a register reset");
+    reg_expect(REG_LLR_CONTROL, {31'h0, llr_value}, "LLR_CONTROL after a register reset");
 
     // The sweep rewrites NOISE and CONTROL, so it waits for the first bursts to leave.
     finish_traffic("after the register reset in traffic");
@@ -1614,6 +1792,8 @@
     void'($value$plusargs("then=%s", next_case));
     void'($value$plusargs("period_ns=%f", period_ns));
     latency_trace = $test$plusargs("latency_trace");
+    void'($value$plusargs("llr=%d", llr_setting));
+    llr_run = (llr_setting != 0);
     core_half_ps = longint'(period_ns * 500.0 + 0.5);
     core_period_ps = 2 * core_half_ps;
     random_west_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
@@ -1624,7 +1804,8 @@
     if (random_reset_state == 0) random_reset_state = 1;
     latency_run = (test_name == "latency");
     first_block_run = (test_name == "first_block");
-    case_name = (test_name == "reset_core" || test_name == "reset_reg" || test_name == "reset_both") ? "reset" : test_name;
+    case_name = (test_name == "reset_core" || test_name == "reset_reg" || test_name == "reset_both") ? "reset" :
+                (test_name == "llr") ? "final_llr" : test_name;
 
     w_valid = 1'b0;
     w_i = 0;
@@ -1678,6 +1859,8 @@
         run_reset_fresh(2);
       "reset_reg":
         run_reset_reg();
+      "llr":
+        run_llr();
       default:
         fail({"unknown test ", test_name});
     endcase
@@ -1708,13 +1891,15 @@
         fail("the steady-state window for block_cycles could not be measured");
       end else begin
         block_cycles = real'(block_first_cycle[start + span] - block_first_cycle[start]) / span;
-        $display("block_cycles over blocks %0d to %0d: %0.1f", start, start + span, block_cycles);
-        $display("FIGURE block_cycles %0.1f", block_cycles);
+        $display("block_cycles over blocks %0d to %0d: %0.1f%s", start, start + span, block_cycles,
+                 llr_run ? "" : ", LLR_CONTROL.enable clear");
+        // Only runs with the enable set give the figure, which the final revision is held to.
+        if (llr_run) $display("FIGURE block_cycles %0.1f", block_cycles);
         if (test_name == "short_burst" && block_cycles > THROUGHPUT_TARGET)
           fail($sformatf("%0.1f cycles per block exceeds %0d", block_cycles, THROUGHPUT_TARGET));
       end
     end
-    if (errors == 0 && ready_mode == 0 && latency_count > 0) begin
+    if (errors == 0 && latency_count > 0) begin
       $display("largest latency %0d cycles (block %0d of case %s) over %0d blocks", latency_max, latency_block, latency_case, latency_count);
       $display("FIGURE latency_cycles %0d", latency_max);
     end
@@ -1723,6 +1908,7 @@
       $display("largest first-block delay %0d cycles over %0d bursts", first_block_max, first_block_count);
       $display("FIGURE first_block_cycles %0d", first_block_max);
     end
+    $display("east blocks: %0d as LLRs, %0d as soft symbols, %0d that read the same in both", blocks_llr, blocks_soft, blocks_either);
     $display("%0d east symbols checked, %0d cycles, %0d errors", east_checked, cycle, errors);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", errors);
