--- a/model/lis_model.sv
+++ b/model/lis_model.sv
@@ -264,7 +264,7 @@
     endfunction
 
     // Banks that the choice rules allow for one stride read and all base reads.
-    function logic [3:0] allowed_banks(int slot, logic steer_en, logic [1:0] threshold, lookup_t read,
+    function logic [3:0] allowed_banks(int slot, logic steer_en, logic base_off, logic [1:0] threshold, lookup_t read,
                                        base_entry_t base_choices[$], logic [11:0] disp);
       logic [3:0] banks;
       logic [9:0] target;
@@ -274,6 +274,8 @@
       end else if (read.hit && read.conf >= threshold) begin
         target = read.last + read.stride;
         banks[target[7:6]] = 1'b1;
+      end else if (base_off) begin
+        banks[slot] = 1'b1;
       end else begin
         foreach (base_choices[i]) begin
           if (base_choices[i].valid) begin
@@ -288,6 +290,85 @@
     endfunction
   endclass
 
+  // CTRL WRITE IN TRAFFIC
+  // A load dispatched while a CTRL write is under way sees the old value or the new one, and every load from one
+  // dispatch cycle on sees the new one, both bits together. Each load that only one value allows narrows the range
+  // of that cycle, and the range must never become empty.
+  class lis_ctrl_change;
+    logic [31:0] old_ctrl;
+    logic [31:0] new_ctrl;
+    longint      switch_low;               // first dispatch cycle with the new value, at least
+    longint      switch_high;              // and at most
+    string       low_load;
+    string       high_load;
+    int          loads;
+    int          old_only;
+    int          new_only;
+    bit          reported;
+
+    function new(logic [31:0] old_value, logic [31:0] new_value);
+      old_ctrl = old_value;
+      new_ctrl = new_value;
+      switch_low = -(64'sd1 <<< 62);
+      switch_high = 64'sd1 <<< 62;
+      low_load = "";
+      high_load = "";
+      loads = 0;
+      old_only = 0;
+      new_only = 0;
+      reported = 0;
+    endfunction
+
+    function string name();
+      return $sformatf("CTRL %h to %h", old_ctrl, new_ctrl);
+    endfunction
+
+    function bit bounded();
+      return old_only > 0 && new_only > 0;
+    endfunction
+
+    // One issued load of the change. Returns an error message, or an empty string.
+    function string observe(string load_name, longint dispatch_cycle, int port, logic [3:0] old_banks,
+                            logic [3:0] new_banks);
+      loads++;
+      if (!old_banks[port] && !new_banks[port])
+        return $sformatf("%s: %s issued on port %0d, the old value allows banks %b and the new one %b", name(), load_name,
+                         port, old_banks, new_banks);
+      if (old_banks[port] && !new_banks[port]) begin
+        old_only++;
+        if (dispatch_cycle + 1 > switch_low) begin
+          switch_low = dispatch_cycle + 1;
+          low_load = load_name;
+        end
+      end
+      if (new_banks[port] && !old_banks[port]) begin
+        new_only++;
+        if (dispatch_cycle < switch_high) begin
+          switch_high = dispatch_cycle;
+          high_load = load_name;
+        end
+      end
+      if (switch_low > switch_high && !reported) begin
+        reported = 1;
+        return $sformatf("%s: %s followed the old value and %s the new one, so the bits did not act from one dispatch cycle",
+                         name(), low_load, high_load);
+      end
+      return "";
+    endfunction
+
+    // Loads dispatched before the request reaches the station see the old value, and loads dispatched after the reply
+    // leaves see the new one.
+    function string close(longint request_cycle, longint reply_cycle);
+      if (reported) return "";
+      if (switch_low > reply_cycle + 1)
+        return $sformatf("%s: %s followed the old value after the reply left in cycle %0d", name(), low_load, reply_cycle);
+      if (switch_high < request_cycle)
+        return $sformatf("%s: %s followed the new value before the request arrived in cycle %0d", name(), high_load,
+                         request_cycle);
+      return "";
+    endfunction
+  endclass
+
   // ONE LOAD
   class lis_load;
     int         sequence_number;
@@ -316,8 +397,10 @@
     lookup_t    stride_choices[$];
     base_entry_t base_choices[$];
     logic       steer_en;
+    logic       base_off;
     logic [1:0] threshold;
     bit         settings_unsure;
+    lis_ctrl_change change;                 // a CTRL write under way at dispatch
     logic [3:0] possible_banks;
 
     // progress
@@ -357,8 +440,10 @@
       dispatch_cycle = -1;
       ready_cycle = -1;
       steer_en = 1'b1;
+      base_off = 1'b0;
       threshold = 2'd2;
       settings_unsure = 0;
+      change = null;
       possible_banks = '0;
       issued = 0;
       issue_port = -1;
@@ -478,18 +563,30 @@
       return by_lqi[lqi] == null;
     endfunction
 
-    function void dispatch(lis_load load, longint cycle, logic steer_en, logic [1:0] threshold, bit unsure);
+    // STEER_EN and BASE_OFF of one load always come from the same CTRL value.
+    function void dispatch(lis_load load, longint cycle, logic steer_en, logic [1:0] threshold, bit unsure,
+                           logic base_off = 1'b0, lis_ctrl_change change = null);
       load.sequence_number = next_sequence++;
       load.dispatch_cycle = cycle;
       load.ready_cycle = load.base_ready ? cycle : -1;
       load.steer_en = steer_en;
+      load.base_off = base_off;
       load.threshold = threshold;
       load.settings_unsure = unsure;
+      load.change = change;
       predictor.lookup(cycle, load.pc, load.base_arch, load.stride_choices, load.base_choices);
       load.possible_banks = '0;
-      foreach (load.stride_choices[i])
-        load.possible_banks |= predictor.allowed_banks(load.slot, steer_en, threshold, load.stride_choices[i],
-                                                       load.base_choices, load.disp);
+      foreach (load.stride_choices[i]) begin
+        if (change != null) begin
+          load.possible_banks |= predictor.allowed_banks(load.slot, change.old_ctrl[1], change.old_ctrl[2], threshold,
+                                                         load.stride_choices[i], load.base_choices, load.disp);
+          load.possible_banks |= predictor.allowed_banks(load.slot, change.new_ctrl[1], change.new_ctrl[2], threshold,
+                                                         load.stride_choices[i], load.base_choices, load.disp);
+        end else begin
+          load.possible_banks |= predictor.allowed_banks(load.slot, steer_en, base_off, threshold,
+                                                         load.stride_choices[i], load.base_choices, load.disp);
+        end
+      end
       if (by_lqi[load.lqi] != null) error($sformatf("bench: lqi %0d dispatched while in use", load.lqi));
       by_lqi[load.lqi] = load;
       live.push_back(load);
@@ -586,8 +683,19 @@
       end
 
       // bank choice
-      if (!load.settings_unsure) begin
-        banks = found ? predictor.allowed_banks(load.slot, load.steer_en, load.threshold, read, load.base_choices, load.disp)
+      if (load.change != null) begin
+        if (found) begin
+          string message;
+          message = load.change.observe(load.name(), load.dispatch_cycle, port,
+                                        predictor.allowed_banks(load.slot, load.change.old_ctrl[1], load.change.old_ctrl[2],
+                                                                load.threshold, read, load.base_choices, load.disp),
+                                        predictor.allowed_banks(load.slot, load.change.new_ctrl[1], load.change.new_ctrl[2],
+                                                                load.threshold, read, load.base_choices, load.disp));
+          if (message != "") error(message);
+        end
+      end else if (!load.settings_unsure) begin
+        banks = found ? predictor.allowed_banks(load.slot, load.steer_en, load.base_off, load.threshold, read,
+                                                load.base_choices, load.disp)
                       : load.possible_banks;
         if (!banks[port])
           error($sformatf("%s issued on port %0d, predicted bank set %b", load.name(), port, banks));
@@ -723,7 +831,7 @@
 
     function void write(logic [7:0] addr, logic [31:0] data);
       case (addr)
-        ADDR_CTRL: ctrl = data & 32'h3;
+        ADDR_CTRL: ctrl = data & 32'h7;
         ADDR_THRESHOLD: threshold = data & 32'h3;
         default: ;
       endcase
@@ -736,6 +844,10 @@
     function logic steer_en();
       return ctrl[1];
     endfunction
+
+    function logic base_off();
+      return ctrl[2];
+    endfunction
   endclass
 
   // RING STATION
