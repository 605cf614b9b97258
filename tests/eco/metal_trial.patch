Deliberate test change for the metal-only ECO procedure, never released: the
descriptor format event is also gated by four registers near it, so that the
new next-state logic of one register needs three spare gates. The trial of
the procedure applies it to a copy of the RTL, never to rtl/.

diff --git a/rtl/prec_sequencer.sv b/rtl/prec_sequencer.sv
index e046693..3b83d6c 100644
--- a/rtl/prec_sequencer.sv
+++ b/rtl/prec_sequencer.sv
@@ -298,7 +298,8 @@ module prec_sequencer
       ev_desc_count_zero <= 1'b0;
       ev_desc_range <= 1'b0;
     end else begin
-      ev_desc_format <= beat_valid & beat_last & (beat_index != 2'd1);
+      ev_desc_format <= beat_valid & beat_last & (beat_index != 2'd1) &
+                        ((ev_desc_count_zero != first_beat[62]) | (used_matrices[2] & used_matrices[9]));
       ev_desc_count_zero <= desc_complete & new_zero;
       ev_desc_range <= desc_complete & new_range;
     end
