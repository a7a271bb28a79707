diff --git a/Makefile b/Makefile
index 0e471cc..544c148 100644
--- a/Makefile
+++ b/Makefile
@@ -137,6 +137,14 @@ gds: route
 do-gds:
 	rm -f $(RESULTS)/6_*
 	$(ORFS) do-finish
+	$(MAKE) --no-print-directory do-stream
+
+# final report and stream of a layout whose metal fill an ECO has already redone
+final-gds:
+	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report
+	$(MAKE) --no-print-directory do-stream
+
+do-stream:
 	mkdir -p $(dir $(STREAM_TECH))
 	tclsh flow/stream_tech.tcl $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(STREAM_TECH)
 	$(ORFS) do-gds KLAYOUT_TECH_FILE=$(abspath $(STREAM_TECH))
@@ -445,22 +453,48 @@ check-spares-case:
 	    openroad -no_init -exit scripts/check_spares.tcl > $(CHECKS)/cases/spare_input_floating.txt 2>&1
 	grep "^FAIL: .* input [A-Z0-9_]* is not tied to the cluster's tie cell$$" $(CHECKS)/cases/spare_input_floating.txt
 
+# spare cells after a metal ECO: the used ones as the committed spare map lists them, the
+# free ones as above
+SPARE_MAP ?= eco/release_2_2_spares.tsv
+.PHONY: check-spares-map check-spares-map-case
+check-spares-map:
+	mkdir -p $(CHECKS)
+	$(SPARE_CHECK_ENV) CHECK_DEF=$(CHECK_DEF) SPARE_MAP=$(SPARE_MAP) openroad -no_init -exit scripts/check_spares.tcl \
+	    > $(CHECKS)/spares_map.txt 2>&1 || { grep "^FAIL\|^check\|^Error" $(CHECKS)/spares_map.txt; exit 1; }
+	grep "^ok\|^check" $(CHECKS)/spares_map.txt
+
+# the check must fail on a map with one used spare left out
+check-spares-map-case:
+	mkdir -p $(CHECKS)/cases
+	CASE_MAP=$(SPARE_MAP) CASE_OUT=$(CHECKS)/cases/spare_left_out.tsv tclsh tests/cases/spare_left_out.tcl \
+	    > $(CHECKS)/cases/spare_left_out.log 2>&1 || { tail -5 $(CHECKS)/cases/spare_left_out.log; exit 1; }
+	grep "^left out " $(CHECKS)/cases/spare_left_out.log
+	! $(SPARE_CHECK_ENV) CHECK_DEF=$(CHECK_DEF) SPARE_MAP=$(CHECKS)/cases/spare_left_out.tsv \
+	    openroad -no_init -exit scripts/check_spares.tcl > $(CHECKS)/cases/spare_left_out.txt 2>&1
+	spare=$$(sed -n "s/^left out \([^,]*\),.*/\1/p" $(CHECKS)/cases/spare_left_out.log); \
+	    grep "^FAIL: $$spare is used, with .*, but the spare map leaves it out$$" $(CHECKS)/cases/spare_left_out.txt
+
 # metal revision cells on the layout, and VERSION on the RTL and the layout's netlist
 REVISION_ENV = REVISION_GROUP_UM=40 REVISION_NEAR_UM=100
 .PHONY: check-revision-case
 check-revision: $(LAYOUT_NETLIST)
 	$(CHECK_ENV) $(REVISION_ENV) scripts/check_revision.sh $(CHECK_DEF) $(LAYOUT_NETLIST) $(CHECKS)/revision
 
-# the layout check must fail on a layout whose bit 1 has moved to the HI output
+# the layout check must fail on a layout whose bit REVISION_CASE_BIT has moved to the other
+# output of its tie cell, and both revisions in its message follow the RTL
+REVISION_CASE_BIT ?= 1
 check-revision-case:
 	mkdir -p $(CHECKS)/cases
-	LAYOUT_LEFS="$(LAYOUT_LEFS)" CASE_DEF=$(CHECK_DEF) CASE_OUT=$(CHECKS)/cases/revision_rewired.def \
+	LAYOUT_LEFS="$(LAYOUT_LEFS)" CASE_DEF=$(CHECK_DEF) CASE_BIT=$(REVISION_CASE_BIT) CASE_OUT=$(CHECKS)/cases/revision_rewired.def \
 	    openroad -no_init -exit tests/cases/revision_rewired.tcl > $(CHECKS)/cases/revision_rewired.log 2>&1 \
 	    || { tail -5 $(CHECKS)/cases/revision_rewired.log; exit 1; }
 	grep "^rewired " $(CHECKS)/cases/revision_rewired.log
 	! LAYOUT_LEFS="$(LAYOUT_LEFS)" $(REVISION_ENV) CHECK_DEF=$(CHECKS)/cases/revision_rewired.def \
 	    openroad -no_init -exit scripts/check_revision.tcl > $(CHECKS)/cases/revision_rewired.txt 2>&1
-	grep "^FAIL: the tie cells give revision 0x03, where the RTL gives 0x01$$" $(CHECKS)/cases/revision_rewired.txt
+	revision=$$(sed -n "s/.*METAL_REVISION = 8'h\([0-9A-Fa-f]*\);.*/\1/p" rtl/dot_id_pkg.sv); \
+	    test -n "$$revision" || { echo "FAIL: rtl/dot_id_pkg.sv gives no METAL_REVISION"; exit 1; }; \
+	    grep "^FAIL: the tie cells give revision $$(printf 0x%02X $$((0x$$revision ^ 1 << $(REVISION_CASE_BIT)))), where the RTL gives $$(printf 0x%02X $$((0x$$revision)))$$" \
+	    $(CHECKS)/cases/revision_rewired.txt
 
 # the checks must fail on a chain with one link cut and on dot_out_valid without its reset
 check-scan-case: $(LAYOUT_NETLIST)
diff --git a/design.json b/design.json
index 549f718..a48c901 100644
--- a/design.json
+++ b/design.json
@@ -42,6 +42,7 @@
       "+test=store",
       "+test=frames",
       "+test=claims",
+      "+test=second_claims",
       "+test=registers",
       "+test=core_reset",
       "+test=reg_reset",
diff --git a/model/dot_id_model.py b/model/dot_id_model.py
index 375a2c4..4a6a0bc 100644
--- a/model/dot_id_model.py
+++ b/model/dot_id_model.py
@@ -9,7 +9,7 @@ TABLE_ENTRIES = 1024
 SLOTS = 32
 SCORE_LANES = 8
 
-VERSION = 0x0D1D0201
+VERSION = 0x0D1D0202
 
 # register map
 ADDR_VERSION = 0x000
@@ -430,12 +430,17 @@ def relaxation_pass_two(best, second, s2, conf1, owned, conf_min, events):
         owned.add(best.id)
         events["claim best"] += 1
         return best.id, conf1
+    second_confidence = max(1, conf1 >> 1)
     if second.valid and s2 >= 1 and second.id not in owned:
+        # release 2.2: the second candidate is claimed only at a confidence that meets the minimum
+        if second_confidence < conf_min:
+            events["claim second below confidence"] += 1
+            return 0, 0
         owned.add(second.id)
         events["claim second"] += 1
         if conf1 >> 1 == 0:
             events["claim second low clamp"] += 1
-        return second.id, max(1, conf1 >> 1)
+        return second.id, second_confidence
     if not second.valid:
         events["claim owned second invalid"] += 1
     elif s2 == 0:
diff --git a/model/make_cases.py b/model/make_cases.py
index 3947d31..2f79886 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1176,6 +1176,109 @@ def claims():
     return script
 
 
+# release 2.2: a dot whose best ID is owned claims its supported, free second candidate only
+# at a confidence max(1, conf1 >> 1) that meets CONF_MIN. Each case is a pair of dots, an
+# owner O that claims ID A and then T, 1 px to its right, which finds A owned and has B
+# (3 px right of A, scored 8 worse) supported by O. Both see A at conf1 = conf0 - 1 (one
+# supporter each), so the score of A sets conf1 = c for c = 1 to 14, each pair at a
+# disparity of its own (10 px apart) so that pairs sent side by side never support each other.
+ROW_SECOND = 10
+ROW_SECOND_TOP = 14
+SECOND_PITCH = 180
+
+
+def second_pair(c):
+    return 100 + SECOND_PITCH * (c - 1), 190 + 10 * c, 600 + 2 * c
+
+
+def second_claims_row():
+    entries = []
+    for c in range(1, 15):
+        x, _, first_id = second_pair(c)
+        score = 16 * (14 - c)
+        entries += [(x, first_id, score), (x + 3, first_id + 1, score + 8)]
+    return isolated_row(entries)
+
+
+# c = 15 needs two supporters: O and T get one more each from dots S0 and S1 150 px away,
+# which see only IDs of their own (D and C) at the same disparity, and A scores 0
+SECOND_TOP_X = 1000
+SECOND_TOP_DISPARITY = 260
+SECOND_TOP_IDS = (640, 641, 642, 643)
+
+
+def second_top_row():
+    d_id, a_id, b_id, c_id = SECOND_TOP_IDS
+    x = SECOND_TOP_X
+    return isolated_row([(x - 150, d_id, 0), (x, a_id, 0), (x + 3, b_id, 8), (x + 150, c_id, 0)])
+
+
+def second_case_samples(rng, c):
+    if c == 15:
+        x, d = SECOND_TOP_X, SECOND_TOP_DISPARITY
+        xs = [x - 150 + d, x + d, x + d + 1, x + 150 + d + 1]
+        return [rectified_dot(IDENTITY, camera_x, row_centre(ROW_SECOND_TOP), rng) for camera_x in xs]
+    x, d, _ = second_pair(c)
+    return [rectified_dot(IDENTITY, camera_x, row_centre(ROW_SECOND), rng) for camera_x in (x + d, x + d + 1)]
+
+
+def second_case_ids(c):
+    if c == 15:
+        return SECOND_TOP_IDS[1], SECOND_TOP_IDS[2]
+    first_id = second_pair(c)[2]
+    return first_id, first_id + 1
+
+
+# conf1 at, just below and just above 2 x CONF_MIN, as far as conf1 can reach CONF_MIN and 15
+def second_claim_cases(conf_min):
+    values = [c for c in (2 * conf_min - 1, 2 * conf_min, 2 * conf_min + 1) if max(1, conf_min) <= c <= 15]
+    return values or [15]
+
+
+SECOND_CLAIM_TABLE = [(conf_min, c) for conf_min in range(16) for c in second_claim_cases(conf_min)]
+
+
+def second_claims():
+    script = Script("second_claims")
+    rng = random.Random(2202)
+    script.comment("second")
+    script.load_rows({ROW_SECOND: second_claims_row(), ROW_SECOND_TOP: second_top_row()})
+
+    # one frame for each CONF_MIN, the thresholds of the wide range committed with the first
+    outcomes = Counter()
+    for conf_min in range(16):
+        if conf_min == 0:
+            script.commit(WIDE.registers())
+            script.write(ADDR_CONTROL, 1)
+        else:
+            script.commit([(ADDR_CONF_MIN, conf_min)])
+        cases = second_claim_cases(conf_min)
+        samples = []
+        places = []
+        for c in sorted(cases):
+            case = second_case_samples(rng, c)
+            owner = len(samples) + (1 if c == 15 else 0)
+            places.append((c, owner))
+            samples += case
+        result = script.frame(samples)
+        for c, owner in places:
+            first_id, second_id = second_case_ids(c)
+            second_confidence = max(1, c >> 1)
+            assert result.labels[result.outcomes[owner]] == (first_id, c), (conf_min, c)
+            found = result.labels[result.outcomes[owner + 1]]
+            if second_confidence >= conf_min:
+                assert found == (second_id, second_confidence), (conf_min, c, found)
+                outcomes["claimed"] += 1
+            else:
+                assert found == (0, 0), (conf_min, c, found)
+                outcomes["refused"] += 1
+        script.sync()
+    assert outcomes["claimed"] and outcomes["refused"]
+    script.read_counters()
+    script.end()
+    return script
+
+
 def registers():
     script = Script("registers")
     rng = random.Random(707)
@@ -1565,6 +1668,7 @@ RUNS = {
     "store": store,
     "frames": frames,
     "claims": claims,
+    "second_claims": second_claims,
     "registers": registers,
     "core_reset": core_reset,
     "reg_reset": reg_reset,
@@ -1584,7 +1688,7 @@ REQUIRED = [
     "best at window start", "best at window end", "score tie", "best invalid", "second invalid",
     "score floor", "confidence low clamp", "confidence high clamp", "support from row above",
     "claim best invalid", "claim below confidence", "claim best", "claim second",
-    "claim second low clamp", "claim owned second invalid", "claim owned second unsupported",
+    "claim second low clamp", "claim second below confidence", "claim owned second invalid", "claim owned second unsupported",
     "claim owned second owned", "event in clear cycle", "event before clear", "event after clear",
 ]
 
diff --git a/model/test_model.py b/model/test_model.py
index b2f8338..f42d923 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -170,6 +170,20 @@ class ClaimTest(unittest.TestCase):
         self.assertEqual(relaxation_pass_two(best, second, 1, 12, {501, 502}, 0, events), (0, 0))
         self.assertEqual(relaxation_pass_two(best, invalid, 1, 12, {501}, 0, events), (0, 0))
 
+    def test_second_claim_meets_the_minimum(self):
+        # release 2.2: the second candidate is claimed only if max(1, conf1 >> 1) >= CONF_MIN
+        best = self.candidate(501, 260)
+        second = self.candidate(502, 257)
+        events = Counter()
+        owned = {501}
+        self.assertEqual(relaxation_pass_two(best, second, 1, 7, owned, 6, events), (0, 0))
+        self.assertEqual(owned, {501})
+        self.assertEqual(relaxation_pass_two(best, second, 1, 12, owned, 6, events), (502, 6))
+        self.assertEqual(owned, {501, 502})
+        self.assertEqual(relaxation_pass_two(best, second, 1, 1, {501}, 1, events), (502, 1))
+        self.assertEqual(relaxation_pass_two(best, second, 1, 3, {501}, 2, events), (0, 0))
+        self.assertEqual(events["claim second below confidence"], 2)
+
     def test_three_dots_share_both_candidates(self):
         # dots at 460, 461 and 462 px against 501 at 200 px (score 0) and 502 at 203 px (score 8)
         decoder = Decoder()
@@ -260,7 +274,7 @@ class WorkloadTest(unittest.TestCase):
 
 class CounterTest(unittest.TestCase):
     def test_version(self):
-        self.assertEqual(RegisterFile().read(ADDR_VERSION, idle=True), 0x0D1D0201)
+        self.assertEqual(RegisterFile().read(ADDR_VERSION, idle=True), 0x0D1D0202)
 
     def test_counters_hold_at_all_ones(self):
         for address in COUNTERS:
diff --git a/rtl/dot_id_pkg.sv b/rtl/dot_id_pkg.sv
index 6e6d79b..82ad9c1 100644
--- a/rtl/dot_id_pkg.sv
+++ b/rtl/dot_id_pkg.sv
@@ -33,7 +33,7 @@ package dot_id_pkg;
   localparam logic [11:0] ADDR_COUNT_FRAMES = 12'h015;
   localparam logic [11:0] ADDR_SCORE_LATENCY = 12'h016;
   localparam logic [23:0] VERSION_BASE = 24'h0D1D_02;
-  localparam logic [7:0] METAL_REVISION = 8'h01;
+  localparam logic [7:0] METAL_REVISION = 8'h02;
 
   // ingress to rectifier
   typedef struct packed {
diff --git a/rtl/relaxation.sv b/rtl/relaxation.sv
index 91a8cfb..50bc98d 100644
--- a/rtl/relaxation.sv
+++ b/rtl/relaxation.sv
@@ -527,11 +527,13 @@ module relaxation
 
   // claim rules
   assign take_best = decide_dot & (decide.entry.confidence != 4'd0) & ~owned_first;
-  assign take_second = decide_dot & (decide.entry.confidence != 4'd0) & owned_first & decide.entry.second_supported & ~owned_second;
+  // the second candidate is claimed at half the confidence, at least 1, and only if that
+  // still meets the minimum
+  assign second_confidence = decide.entry.confidence[3:1] == 3'd0 ? 4'd1 : {1'b0, decide.entry.confidence[3:1]};
+  assign take_second = decide_dot & (decide.entry.confidence != 4'd0) & owned_first & decide.entry.second_supported & ~owned_second & (second_confidence >= confidence_min);
   assign claim_valid = take_best | take_second;
   assign claim_id = owned_first ? decide.entry.second_id : decide.entry.best_id;
   assign clear_pulse = decide_clear;
-  assign second_confidence = decide.entry.confidence[3:1] == 3'd0 ? 4'd1 : {1'b0, decide.entry.confidence[3:1]};
 
   always_comb begin
     decided.row_done = decide_done;
diff --git a/scripts/check_spares.tcl b/scripts/check_spares.tcl
index 8e8f035..74f3749 100644
--- a/scripts/check_spares.tcl
+++ b/scripts/check_spares.tcl
@@ -24,6 +24,85 @@ foreach file [glob flow/*.mk] {
 }
 set prefix [dict get $settings SPARE_PREFIX]
 
+# spare map of a metal ECO, when SPARE_MAP names one: the spares that the ECO wired up, a
+# row for each of their pins
+set map_file [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : ""}]
+set map [dict create]
+set map_failures 0
+set orients {R0 R0 R90 R90 R180 R180 R270 R270 MX MX MY MY MXR90 MXR90 MYR90 MYR90
+    N R0 W R90 S R180 E R270 FS MX FN MY FW MXR90 FE MYR90}
+if {$map_file ne ""} {
+    if {[catch {open $map_file r} channel]} {
+        fail "cannot read the spare map $map_file"
+        puts "check_spares: $failures failures"
+        exit 1
+    }
+    set lines [split [read $channel] "\n"]
+    close $channel
+    set columns {instance kind x_um y_um orient pin net tie}
+    set header {}
+    set number 0
+    foreach line $lines {
+        incr number
+        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
+        set fields [split $line "\t"]
+        set where "$map_file line $number"
+        if {$header eq ""} {
+            set header $fields
+            if {$fields ne $columns} {
+                fail "$where: header '[join $fields { }]', where '[join $columns { }]' is expected"
+                incr map_failures
+            }
+            continue
+        }
+        if {[llength $fields] != [llength $columns]} {
+            fail "$where: [llength $fields] fields, where [llength $columns] are expected"
+            incr map_failures
+            continue
+        }
+        lassign $fields instance kind x y orient pin net tie
+        set cluster ""
+        regexp "^${prefix}(\[0-9\]+)_" $instance -> cluster
+        set own_tie -
+        if {$net eq "${prefix}${cluster}_high"} {
+            set own_tie HI
+        } elseif {$net eq "${prefix}${cluster}_low"} {
+            set own_tie LO
+        }
+        if {$cluster eq ""} {
+            fail "$where: $instance is not named as a spare cell"
+        } elseif {![string is double -strict $x] || ![string is double -strict $y]} {
+            fail "$where: place '$x' '$y' is not a pair of numbers"
+        } elseif {![dict exists $orients $orient]} {
+            fail "$where: orientation '$orient' is unknown"
+        } elseif {$pin eq "" || $net eq ""} {
+            fail "$where: pin or net is empty"
+        } elseif {$tie ne $own_tie} {
+            fail "$where: tie '$tie' on net $net, where '$own_tie' is expected"
+        } elseif {[dict exists $map $instance] && [dict get $map $instance place] ne [list $kind $x $y $orient]} {
+            fail "$where: $instance has another master or place than on its first row"
+        } elseif {[dict exists $map $instance pins $pin]} {
+            fail "$where: pin $pin of $instance is listed twice"
+        } else {
+            if {![dict exists $map $instance]} {
+                dict set map $instance [list place [list $kind $x $y $orient] pins {}]
+            }
+            dict set map $instance pins $pin [list $net $tie]
+            continue
+        }
+        incr map_failures
+    }
+    if {$header eq ""} {
+        fail "the spare map $map_file has no header line"
+        incr map_failures
+    }
+    if {$map_failures} {
+        puts "check_spares: $failures failures"
+        exit 1
+    }
+    puts "spare map $map_file: [dict size $map] used spares"
+}
+
 foreach lef $::env(LAYOUT_LEFS) {
     read_lef $lef
 }
@@ -88,6 +167,28 @@ proc driver_of {net} {
 proc overlaps {box left bottom right top} {
     expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}
 }
+proc plain {name} {
+    string map {\\ {}} $name
+}
+# the first pin that makes a spare used, or "" for a free one
+proc use_of {inst tie} {
+    set tie_nets [expr {$tie eq "" ? {} : [list [[$tie findITerm HI] getNet] [[$tie findITerm LO] getNet]]}]
+    set sequential [[$inst getMaster] isSequential]
+    foreach iterm [$inst getITerms] {
+        set pin [[$iterm getMTerm] getName]
+        set net [$iterm getNet]
+        if {$net eq "NULL"} continue
+        if {[$iterm isInputSignal]} {
+            if {($sequential && $pin eq "CLK") || $net in $tie_nets} continue
+            return "$pin on [plain [$net getName]]"
+        } elseif {[$iterm isOutputSignal]} {
+            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
+                return "$pin on [plain [$net getName]]"
+            }
+        }
+    }
+    return ""
+}
 set centres {}
 set kind_failures 0
 set place_failures 0
@@ -95,6 +196,7 @@ set tie_failures 0
 set open_failures 0
 set flop_failures 0
 set flop_count 0
+set seen [dict create]
 dict for {cluster insts} $clusters {
     set counts [dict create]
     set x_total 0
@@ -139,6 +241,63 @@ dict for {cluster insts} $clusters {
     foreach inst $insts {
         set name [$inst getName]
         set sequential [[$inst getMaster] isSequential]
+        dict set seen [plain $name] $inst
+
+        # used spares against the map, pin by pin
+        if {$map_file ne ""} {
+            set use [expr {$inst eq $tie ? "" : [use_of $inst $tie]}]
+            if {$use ne "" && ![dict exists $map [plain $name]]} {
+                fail "$name is used, with $use, but the spare map leaves it out"
+                incr map_failures
+                continue
+            } elseif {$use eq "" && [dict exists $map [plain $name]]} {
+                fail "$name is in the spare map, but free in the layout"
+                incr map_failures
+            } elseif {$use ne ""} {
+                lassign [dict get $map [plain $name] place] kind x y orient
+                set units [$block getDbUnitsPerMicron]
+                lassign [$inst getLocation] inst_x inst_y
+                if {[[$inst getMaster] getName] ne $kind} {
+                    fail "$name is a [[$inst getMaster] getName], where the spare map has $kind"
+                    incr map_failures
+                }
+                if {$inst_x != round($x * $units) || $inst_y != round($y * $units)} {
+                    fail [format "%s stands at %.3f %.3f um, where the spare map has %s %s" $name [um $inst_x] [um $inst_y] $x $y]
+                    incr map_failures
+                }
+                if {[$inst getOrient] ne [dict get $orients $orient]} {
+                    fail "$name is placed [$inst getOrient], where the spare map has $orient"
+                    incr map_failures
+                }
+                set pins [dict get $map [plain $name] pins]
+                foreach iterm [$inst getITerms] {
+                    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
+                    set pin [[$iterm getMTerm] getName]
+                    set net [$iterm getNet]
+                    set net_name [expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}]
+                    if {![dict exists $pins $pin]} {
+                        fail "$name pin $pin, on $net_name, is not in the spare map"
+                        incr map_failures
+                        continue
+                    }
+                    lassign [dict get $pins $pin] wanted wanted_tie
+                    dict unset pins $pin
+                    if {$net_name ne $wanted} {
+                        fail "$name pin $pin is on $net_name, where the spare map has $wanted"
+                        incr map_failures
+                    } elseif {$wanted_tie ne "-" && ($tie eq "" || $net ne [[$tie findITerm $wanted_tie] getNet])} {
+                        fail "$name pin $pin is on $net_name, which is not the $wanted_tie net of the cluster's tie cell"
+                        incr map_failures
+                    }
+                }
+                foreach pin [dict keys $pins] {
+                    fail "$name has no signal pin $pin, which the spare map lists"
+                    incr map_failures
+                }
+                continue
+            }
+        }
+
         foreach iterm [$inst getITerms] {
             set pin [[$iterm getMTerm] getName]
             set net [$iterm getNet]
@@ -230,14 +389,26 @@ if {!$kind_failures} {
 if {!$place_failures} {
     pass "every spare cell is placed, outside the keep-out and the macros' halos of [um $halo] um"
 }
+set free [expr {$map_file eq "" ? "" : "free "}]
 if {!$tie_failures} {
-    pass "every spare input is tied to its cluster's tie cell, resets high and scan and data inputs of the flip-flops low"
+    pass "every ${free}spare input is tied to its cluster's tie cell, resets high and scan and data inputs of the flip-flops low"
 }
 if {!$open_failures} {
-    pass "every spare output is open"
+    pass "every ${free}spare output is open"
 }
 if {!$flop_failures} {
-    pass "$flop_count spare flip-flops are sky130_fd_sc_hd__sdfrtp_2, FIRM, and leaves of the ungated $::env(SPARE_CLOCK) tree"
+    pass "$flop_count ${free}spare flip-flops are sky130_fd_sc_hd__sdfrtp_2, FIRM, and leaves of the ungated $::env(SPARE_CLOCK) tree"
+}
+if {$map_file ne ""} {
+    foreach name [dict keys $map] {
+        if {![dict exists $seen $name]} {
+            fail "$name of the spare map is no spare cell of the layout"
+            incr map_failures
+        }
+    }
+    if {!$map_failures} {
+        pass "the [dict size $map] used spares are those of $map_file, with every pin on its net and tie, and master, place and orientation as listed"
+    }
 }
 
 # reach of every flip-flop of the design
diff --git a/tests/cases/revision_rewired.tcl b/tests/cases/revision_rewired.tcl
index 88c3aab..9e9f48a 100644
--- a/tests/cases/revision_rewired.tcl
+++ b/tests/cases/revision_rewired.tcl
@@ -1,21 +1,40 @@
-# the metal revision renumbered in metal: bit 1 moves from its tie cell's LO output to HI
+# the metal revision renumbered in metal: the load of one bit (CASE_BIT, bit 1 unless set)
+# moves to the other output of its tie cell
 foreach lef $::env(LAYOUT_LEFS) {
     read_lef $lef
 }
 read_def $::env(CASE_DEF)
 set block [ord::get_db_block]
+set bit [expr {[info exists ::env(CASE_BIT)] ? $::env(CASE_BIT) : 1}]
 
 set tie ""
 foreach inst [$block getInsts] {
-    if {[string match {*u_metal_revision.g_bit*1*.u_tie} [string map {\\ {}} [$inst getName]]]} {
+    if {[string match "*u_metal_revision.g_bit\\\[$bit\\\].u_tie" [string map {\\ {}} [$inst getName]]]} {
         set tie $inst
     }
 }
 if {$tie eq ""} {
-    error "the layout holds no tie cell of revision bit 1"
+    error "the layout holds no tie cell of revision bit $bit"
 }
-set net [[$tie findITerm LO] getNet]
-[$tie findITerm LO] disconnect
-[$tie findITerm HI] connect $net
-puts "rewired [$tie getName] from LO to HI on [$net getName]"
+set used {}
+foreach output {HI LO} {
+    set net [[$tie findITerm $output] getNet]
+    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
+        lappend used $output
+    }
+}
+if {[llength $used] != 1} {
+    error "the tie cell of revision bit $bit has [llength $used] outputs with loads, where one is planned"
+}
+set from [lindex $used 0]
+set to [expr {$from eq "HI" ? "LO" : "HI"}]
+set net [[$tie findITerm $from] getNet]
+set other [[$tie findITerm $to] getNet]
+[$tie findITerm $from] disconnect
+[$tie findITerm $to] disconnect
+[$tie findITerm $to] connect $net
+if {$other ne "NULL"} {
+    [$tie findITerm $from] connect $other
+}
+puts "rewired [$tie getName] from $from to $to on [$net getName]"
 write_def $::env(CASE_OUT)
diff --git a/tests/cases/spare_left_out.tcl b/tests/cases/spare_left_out.tcl
new file mode 100644
index 0000000..418618e
--- /dev/null
+++ b/tests/cases/spare_left_out.tcl
@@ -0,0 +1,29 @@
+# one used spare left out of the spare map: the rows of the first used spare by name go
+set channel [open $::env(CASE_MAP) r]
+set lines [split [read -nonewline $channel] "\n"]
+close $channel
+
+set header 0
+set instances {}
+foreach line $lines {
+    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
+    if {!$header} {
+        set header 1
+        continue
+    }
+    lappend instances [lindex [split $line "\t"] 0]
+}
+set instances [lsort -unique $instances]
+if {[llength $instances] == 0} {
+    error "the spare map $::env(CASE_MAP) lists no used spare"
+}
+set left_out [lindex $instances 0]
+
+set kept [lmap line $lines {
+    if {[lindex [split $line "\t"] 0] eq $left_out} continue
+    set line
+}]
+set channel [open $::env(CASE_OUT) w]
+puts $channel [join $kept "\n"]
+close $channel
+puts "left out $left_out, [expr {[llength $lines] - [llength $kept]}] rows of [llength $instances] used spares"
