diff -ru a/rtl/ats_agent.sv b/rtl/ats_agent.sv
--- a/rtl/ats_agent.sv	2026-12-23 06:17:43.794508489 +0000
+++ b/rtl/ats_agent.sv	2026-12-23 06:17:55.247835141 +0000
@@ -220,6 +220,7 @@
   logic         act_race;
   logic [3:0]   act_strip;
   logic [15:0]  act_delay;
+  logic         act_any;
   logic         sch_req;
   logic         sch_write;
   logic [7:0]   sch_index;
@@ -244,6 +245,7 @@
     .act_race      (act_race),
     .act_strip     (act_strip),
     .act_delay     (act_delay),
+    .act_any       (act_any),
     .sch_req       (sch_req),
     .sch_write     (sch_write),
     .sch_index     (sch_index),
@@ -312,6 +314,7 @@
   logic [31:0]            itag_busy;
   logic [5:0]             unexpected_inc;
   logic                   race_drop_inc;
+  logic                   inject_inc;
   logic [5:0]             retired_inc;
 
   ats_itag #(
@@ -392,6 +395,7 @@
     .act_race          (act_race),
     .act_strip         (act_strip),
     .act_delay         (act_delay),
+    .act_any           (act_any),
     .entry_clear       (entry_clear),
     .entry_match       (entry_match),
     .free_valid        (free_valid),
@@ -404,6 +408,7 @@
     .race_done_valid   (race_done_valid),
     .race_done_index   (race_done_index),
     .cpl_block         (cpl_block),
+    .inject_inc        (inject_inc),
     .cpl_xfer          (cpl_xfer),
     .cpl_offer_stay    (cpl_offer_stay),
     .cpl_offer_move    (cpl_offer_move),
@@ -468,7 +473,8 @@
     .sequence_number     (sequence_number),
     .unexpected_inc      (unexpected_inc),
     .race_drop_inc       (race_drop_inc),
-    .retired_inc         (retired_inc)
+    .retired_inc         (retired_inc),
+    .inject_inc          (inject_inc)
   );
 
   // READY AND VALID OUTPUTS
diff -ru a/rtl/ats_complete.sv b/rtl/ats_complete.sv
--- a/rtl/ats_complete.sv	2026-12-23 06:17:43.794625689 +0000
+++ b/rtl/ats_complete.sv	2026-12-23 06:17:53.149248293 +0000
@@ -39,6 +39,7 @@
   input  logic                        act_race,
   input  logic [3:0]                  act_strip,
   input  logic [15:0]                 act_delay,
+  input  logic                        act_any,
 
   // IN-FLIGHT STATE
   input  logic [INFLIGHT_ENTRIES-1:0] entry_clear,         // match or mark: R, W and X must be cleared
@@ -58,6 +59,9 @@
   // INVALIDATION CHECK
   output logic                        cpl_block,
 
+  // INJECTION COUNT
+  output logic                        inject_inc,
+
   // INTAKE FORECAST
   output logic                        cpl_xfer,
   output logic                        cpl_offer_stay,
@@ -189,6 +193,11 @@
   // is taken in cycle 2, five cycles before this stage.
   assign delayed7    = ~record7.ctx_ur & (act_hold | act_race);
   assign race7       = ~record7.ctx_ur & act_race;
+
+  // INJECTION COUNT
+  // A translation whose completion is built with an action of the schedule in effect counts once. A UR from
+  // the context takes precedence over every action, so that translation does not count.
+  assign inject_inc = valid7 & act_any & ~record7.ctx_ur;
   assign age7        = {1'b0, record7.age} + 18'd5;
   assign due_direct7 = (age7 + 18'd2) >= {2'b00, act_delay};
   assign due_park7   = (age7 + 18'd4) >= {2'b00, act_delay};
diff -ru a/rtl/ats_config.sv b/rtl/ats_config.sv
--- a/rtl/ats_config.sv	2026-12-23 06:17:43.794699868 +0000
+++ b/rtl/ats_config.sv	2026-12-23 06:17:53.151416659 +0000
@@ -62,7 +62,8 @@
   input  logic [7:0]   sequence_number,
   input  logic [5:0]   unexpected_inc,
   input  logic         race_drop_inc,
-  input  logic [5:0]   retired_inc
+  input  logic [5:0]   retired_inc,
+  input  logic         inject_inc
 );
 
   logic        cmd_phase;
@@ -152,7 +153,8 @@
     .sequence_number     (sequence_number),
     .unexpected_inc      (unexpected_inc),
     .race_drop_inc       (race_drop_inc),
-    .retired_inc         (retired_inc)
+    .retired_inc         (retired_inc),
+    .inject_inc          (inject_inc)
   );
 
 endmodule
diff -ru a/rtl/ats_config_regs.sv b/rtl/ats_config_regs.sv
--- a/rtl/ats_config_regs.sv	2026-12-23 06:17:43.794772284 +0000
+++ b/rtl/ats_config_regs.sv	2026-12-23 06:17:53.153866243 +0000
@@ -55,7 +55,8 @@
   input  logic [7:0]   sequence_number,
   input  logic [5:0]   unexpected_inc,
   input  logic         race_drop_inc,
-  input  logic [5:0]   retired_inc
+  input  logic [5:0]   retired_inc,
+  input  logic         inject_inc
 );
 
   // REGISTER MAP
@@ -72,6 +73,7 @@
   localparam logic [4:0] ADDR_RACE_DROP   = 5'h0A;
   localparam logic [4:0] ADDR_RETIRED     = 5'h0B;
   localparam logic [4:0] ADDR_SEQUENCE    = 5'h0C;
+  localparam logic [4:0] ADDR_INJECT      = 5'h0D;
   localparam logic [4:0] ADDR_CTX_DATA_LO = 5'h10;
   localparam logic [4:0] ADDR_CTX_DATA_HI = 5'h11;
   localparam logic [4:0] ADDR_CTX_COMMAND = 5'h12;
@@ -103,7 +105,8 @@
   localparam int SEL_SCH_DATA2   = 18;
   localparam int SEL_SCH_DATA3   = 19;
   localparam int SEL_SCH_COMMAND = 20;
-  localparam int SELECTS         = 21;
+  localparam int SEL_INJECT      = 21;
+  localparam int SELECTS         = 22;
 
   localparam logic [31:0] ID_VALUE     = 32'h4154_5301;
   localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'd8, 8'd32, 8'(INFLIGHT_ENTRIES)};
@@ -144,6 +147,8 @@
   logic [15:0]        unexpected_count_q;
   logic [15:0]        race_drop_count_q;
   logic [31:0]        retired_count_q;
+  logic               inject_inc_q;
+  logic [15:0]        inject_count_q;
 
   logic               take;
   logic               cfg_edge_next;
@@ -199,6 +204,7 @@
         ADDR_SCH_DATA2:   select[SEL_SCH_DATA2] = 1'b1;
         ADDR_SCH_DATA3:   select[SEL_SCH_DATA3] = 1'b1;
         ADDR_SCH_COMMAND: select[SEL_SCH_COMMAND] = 1'b1;
+        ADDR_INJECT:      select[SEL_INJECT] = 1'b1;
         default:          select = '0;
       endcase
     end
@@ -272,6 +278,9 @@
     if (select_q[SEL_SCH_DATA3]) begin
       read_value |= sch_data_q[127:96];
     end
+    if (select_q[SEL_INJECT]) begin
+      read_value |= {16'd0, inject_count_q};
+    end
   end
 
   // EXECUTE
@@ -415,6 +424,8 @@
       unexpected_count_q <= '0;
       race_drop_count_q  <= '0;
       retired_count_q    <= '0;
+      inject_inc_q       <= 1'b0;
+      inject_count_q     <= '0;
     end else begin
       inflight_count_q   <= inflight_count;
       cmdq_count_q       <= cmdq_count;
@@ -428,6 +439,8 @@
       unexpected_count_q <= unexpected_count_q + 16'(unexpected_inc_q);
       race_drop_count_q  <= race_drop_count_q + 16'(race_drop_inc_q);
       retired_count_q    <= retired_count_q + 32'(retired_inc_q);
+      inject_inc_q       <= inject_inc;
+      inject_count_q     <= inject_count_q + 16'(inject_inc_q);
     end
   end
 
diff -ru a/rtl/ats_inject.sv b/rtl/ats_inject.sv
--- a/rtl/ats_inject.sv	2026-12-23 06:17:43.795035177 +0000
+++ b/rtl/ats_inject.sv	2026-12-23 06:17:43.990599316 +0000
@@ -22,6 +22,7 @@
   output logic         act_race,
   output logic [3:0]   act_strip,
   output logic [15:0]  act_delay,
+  output logic         act_any,
 
   // SCHEDULE ACCESS
   input  logic         sch_req,
@@ -101,6 +102,7 @@
   logic         race4_q;
   logic [3:0]   strip4_q;
   logic [15:0]  delay4_q;
+  logic         any4_q;
 
   logic         valid5_q;
   logic         ur5_q;
@@ -109,6 +111,7 @@
   logic         race5_q;
   logic [3:0]   strip5_q;
   logic [15:0]  delay5_q;
+  logic         any5_q;
 
   logic         act_valid_q;
   logic         act_ur_q;
@@ -117,6 +120,7 @@
   logic         act_race_q;
   logic [3:0]   act_strip_q;
   logic [15:0]  act_delay_q;
+  logic         act_any_q;
 
   // CONFIGURATION SLOT
   // The grant comes in cycle 1 of an empty issue slot, so the configuration access has the schedule port to itself
@@ -258,6 +262,7 @@
     race4_q  <= apply3_q & (action3_q == ACTION_RACE);
     strip4_q <= (apply3_q & (action3_q == ACTION_STRIP)) ? strip3_q : 4'd0;
     delay4_q <= (apply3_q & ((action3_q == ACTION_HOLD) | (action3_q == ACTION_RACE))) ? delay3_q : 16'd0;
+    any4_q   <= apply3_q & (action3_q >= ACTION_UR) & (action3_q <= ACTION_RACE);
   end
 
   // CYCLE 5: TRANSPORT
@@ -268,6 +273,7 @@
     race5_q  <= race4_q;
     strip5_q <= strip4_q;
     delay5_q <= delay4_q;
+    any5_q   <= any4_q;
   end
 
   // CYCLE 6: ACTION REGISTER
@@ -281,6 +287,7 @@
       act_race_q  <= 1'b0;
       act_strip_q <= '0;
       act_delay_q <= '0;
+      act_any_q   <= 1'b0;
     end else begin
       act_valid_q <= 1'b1;
       act_ur_q    <= ur5_q;
@@ -289,6 +296,7 @@
       act_race_q  <= race5_q;
       act_strip_q <= strip5_q;
       act_delay_q <= delay5_q;
+      act_any_q   <= any5_q;
     end
   end
 
@@ -303,6 +311,7 @@
   assign act_race  = act_race_q;
   assign act_strip = act_strip_q;
   assign act_delay = act_delay_q;
+  assign act_any   = act_any_q;
 
   assign sch_ack      = sch_ack_q;
   assign sch_rdata    = entry;
