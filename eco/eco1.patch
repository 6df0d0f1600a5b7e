diff -ruN '--exclude=build' '--exclude=__pycache__' ./doc/specification.rst ../tree/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -144,10 +144,10 @@
     dphi = ((phi_n - phi_p + 720) mod 1440) - 720         (-720 to 719)
     d    = deta*deta + dphi*dphi
 
-The neighbour contributes when it is a neighbour as defined above and ``526 <= d <= 8403``. These bounds are
-0.01 < dR^2 < 0.16 in (pi/720)^2 units. The test is on the integer d, never on its logarithm. Because 92^2 > 8403, a
-lane may clip the magnitudes of deta and dphi at 92 before squaring. The probe itself never contributes, since its d is 0. A
-contributing neighbour adds::
+The neighbour contributes when it is a neighbour as defined above and ``526 <= d <= 4727``. These bounds are
+0.01 < dR^2 < 0.09 in (pi/720)^2 units (0.09 is 4727.24 units). The test is on the integer d, never on its logarithm.
+Because 69^2 > 4727, a lane may clip the magnitudes of deta and dphi at 69 before squaring. The probe itself never
+contributes, since its d is 0. A contributing neighbour adds::
 
     t    = 2*LOGPT_n - LOG2(d) + 16384                    (always between 2900 and 40000)
     term = EXP2(t)
@@ -159,11 +159,11 @@
 
     alpha = LOG2(sum)  if sum > 0,  else 0
 
-Alpha 0 is reserved for an empty sum. A nonzero sum gives alpha from 2873 (2.81, one neighbour of pT 1 at d = 8402) to
+Alpha 0 is reserved for an empty sum. A nonzero sum gives alpha from 3788 (3.70, one neighbour of pT 1 at d = 4724) to
 44580 (43.54, 24 neighbours of the largest pT at d = 529).
 
-The bounds 525, 526, 8403 and 8404 are not sums of two squares, so no pair of candidates sits exactly there. The
-nearest distances that occur are 522 (outside), 529 (inside), 8402 (inside) and 8405 (outside), and the tests use
+The bounds 525, 526, 4727 and 4728 are not sums of two squares, so no pair of candidates sits exactly there. The
+nearest distances that occur are 522 (outside), 529 (inside), 4724 (inside) and 4729 (outside), and the tests use
 them.
 
 Region statistics
diff -ruN '--exclude=build' '--exclude=__pycache__' ./doc/verification.rst ../tree/doc/verification.rst
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -100,9 +100,10 @@
      - R3, R6
    * - ``edges``
      - Empty event, every slot full, pT 0 and 65535, regions with 0, 1, 2, 3 and 6 charged pileup candidates, equal
-       alphas, a neutral at the median, neighbours at d = 520, 521, 522, 529, 530, 8402, 8405 and 8464, both ways
-       across the phi seam, eta at -1024 and 1023, a neutral with alpha 0, the smallest and the largest alpha, weight
-       table indices 136 to 255. Repeated with RMS and floor 0 (``rms_eff`` = 1) and with median 0.
+       alphas, a neutral at the median, neighbours at d = 520, 521, 522, 529, 530, 4724, 4729, 4761, 6001, 8402, 8405
+       and 8464, both ways across the phi seam, eta at -1024 and 1023, a neutral with alpha 0, the smallest and the
+       largest alpha, weight table indices 136 to 255. Repeated with RMS and floor 0 (``rms_eff`` = 1) and with
+       median 0.
      - R2, R12
    * - ``saturation``
      - Every sum saturated, a sum that saturates and comes back below the clip, negative saturation, magnitude
@@ -145,9 +146,11 @@
 Choices where the documents are silent
 --------------------------------------
 
-* The window bounds 525, 526, 8403 and 8404 are not sums of two squares, so no pair of candidates reaches them. The
-  bench uses the nearest distances on both sides. A change of the RTL bounds anywhere from 523 to 529, or from 8403
-  to 8404, is invisible at the ports.
+* The window bounds 525, 526, 4727 and 4728 are not sums of two squares, so no pair of candidates reaches them. The
+  bench uses the nearest distances on both sides. A change of the RTL bounds anywhere from 523 to 529, or from 4724
+  to 4728, is invisible at the ports. The neighbours at 4729 to 8402 lay inside the window of the frozen design
+  (dR^2 < 0.16). Each carries pT 1000, so its neutral gets a weight under every edge configuration, and a lane that
+  kept the bound 8403 changes the MET word of that event in all three.
 * Complete events alone never hold all four event slots, because of the 450-cycle hold-off. We read "four events
   waiting" as four or more events queued at the ports (``stalls``). The slot-full path of the start gate is reached
   only with events cut short at their first word, whose next first words skip the hold-off (``slots``).
diff -ruN '--exclude=build' '--exclude=__pycache__' ./model/gen_cases.py ../tree/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -35,6 +35,7 @@
 TRAFFIC_FIRST_NUMBER = 0xF6
 
 REGION_WIDTH = 180
+WINDOW_NEIGHBOUR_PT = 1000
 
 
 def empty_event():
@@ -172,15 +173,19 @@
     regions[7][14] = Candidate(300, 12, region_phi(7, 90) + 12, False, False, True)
     events.append((regions, "no, one and several charged pileup candidates, equal alphas"))
 
-    # Window bounds: one neighbour each at d = 520, 521, 522, 529, 530, 8402, 8405 and 8464.
-    # No pair of integers gives d = 523 to 528 or 8403 to 8404, so these are the nearest reachable.
+    # Window bounds: one neighbour each at d = 520, 521, 522, 529, 530, 4724, 4729, 4761, 6001, 8402, 8405 and 8464.
+    # No pair of integers gives d = 523 to 528 or 4725 to 4728, so these are the nearest reachable. 4761 is 69^2 on
+    # one axis, which a lane clip below 69 would pull into the window. 6001 and 8402 lay inside the frozen design's
+    # window (dR^2 < 0.16). The neighbours have pT 1000 so that every neutral in the window gets a weight under each
+    # edge configuration, and a bound moved past any of these distances changes the MET word.
     regions = empty_event()
-    pairs = [(6, 22), (11, 20), (9, 21), (0, 23), (-13, -19), (11, 91), (-22, 89), (92, 0)]
+    pairs = [(6, 22), (11, 20), (9, 21), (0, 23), (-13, -19), (10, 68), (-45, -52), (69, 0), (49, -60), (11, 91),
+             (-22, 89), (92, 0)]
     for index, (deta, dphi) in enumerate(pairs):
         r = 2 + index // 4
         eta = -900 + 250 * (index % 4)
         phi = region_phi(r, 40 if dphi >= 0 else 140)
-        regions[r][index % 4] = Candidate(200, eta, phi, True, False, True)
+        regions[r][index % 4] = Candidate(WINDOW_NEIGHBOUR_PT, eta, phi, True, False, True)
         regions[r][8 + index % 4] = Candidate(150, eta + deta, phi + dphi, False, False, True)
     # Neutral alone, alpha 0
     regions[6][8] = Candidate(500, 900, region_phi(6, 90), False, False, True)
@@ -202,7 +207,7 @@
     # Smallest and largest nonzero alpha
     regions = empty_event()
     regions[4][0] = Candidate(1, 0, region_phi(4, 30), True, False, True)
-    regions[4][8] = Candidate(50, 11, region_phi(4, 30) + 91, False, False, True)
+    regions[4][8] = Candidate(50, 10, region_phi(4, 30) + 68, False, False, True)
     for r in (0, 1, 2):
         for slot in range(8):
             regions[r][slot] = Candidate(65535, 0, region_phi(1, 100), True, False, True)
@@ -278,13 +283,17 @@
     regions = by_title["neighbours at the window bounds, neutral with alpha 0"]
     alpha_table = model.alphas(regions)
     bounds = []
-    for index in range(8):
+    for index in range(12):
         r = 2 + index // 4
         probe = regions[r][8 + index % 4]
         neighbour = regions[r][index % 4]
-        bounds.append((model.distance(neighbour, probe), alpha_table[r][8 + index % 4] != 0))
-    assert bounds == [(520, False), (521, False), (522, False), (529, True), (530, True), (8402, True),
-                      (8405, False), (8464, False)], bounds
+        d = model.distance(neighbour, probe)
+        alone = model.alpha_of_sum(model.alpha_term(neighbour.pt, d))
+        assert alone > DEFAULT.median, (d, alone)
+        assert alpha_table[r][8 + index % 4] == (alone if model.in_window(d) else 0), (d, alpha_table[r])
+        bounds.append((d, model.in_window(d)))
+    assert bounds == [(520, False), (521, False), (522, False), (529, True), (530, True), (4724, True),
+                      (4729, False), (4761, False), (6001, False), (8402, False), (8405, False), (8464, False)], bounds
     assert alpha_table[6][8] == 0
 
     regions = by_title["neighbours across the phi seam, eta at both ends"]
@@ -314,7 +323,7 @@
 
     regions = by_title["smallest and largest nonzero alpha"]
     alpha_table = model.alphas(regions)
-    assert alpha_table[4][8] < 3 * 1024 and alpha_table[1][8] > 43 * 1024, (alpha_table[4][8], alpha_table[1][8])
+    assert 0 < alpha_table[4][8] < 4 * 1024 and alpha_table[1][8] > 43 * 1024, (alpha_table[4][8], alpha_table[1][8])
 
 
 EDGE_CONFIGS = [DEFAULT, Config(0x5000, 0x0000, 0x0000), Config(0x0000, 0x0100, 0x0000)]
diff -ruN '--exclude=build' '--exclude=__pycache__' ./model/sawfly_model.py ../tree/model/sawfly_model.py
--- a/model/sawfly_model.py
+++ b/model/sawfly_model.py
@@ -10,7 +10,7 @@
 PHI_MAX = 719
 
 WINDOW_MIN = 526
-WINDOW_MAX = 8403
+WINDOW_MAX = 4727
 ALPHA_OFFSET = 16384
 
 SUM_MIN = -524288
diff -ruN '--exclude=build' '--exclude=__pycache__' ./model/test_model.py ../tree/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -82,13 +82,13 @@
 def test_window_bounds():
     assert not in_window(525)
     assert in_window(526)
-    assert in_window(8403)
-    assert not in_window(8404)
+    assert in_window(4727)
+    assert not in_window(4728)
 
-    # 525, 526, 8403 and 8404 are not sums of two squares, so the nearest
+    # 525, 526, 4727 and 4728 are not sums of two squares, so the nearest
     # reachable distances stand in for them in a whole event.
     for d, (deta, dphi), inside in ((522, (21, 9), False), (529, (23, 0), True),
-                                    (8402, (91, 11), True), (8405, (82, 41), False)):
+                                    (4724, (68, 10), True), (4729, (45, 52), False)):
         assert deta * deta + dphi * dphi == d
         regions = empty_event()
         regions[3][8] = neutral(100, 0, 0)
@@ -98,15 +98,19 @@
 
     for deta in range(-200, 201):
         for dphi in range(-200, 201):
-            clipped = min(abs(deta), 92) ** 2 + min(abs(dphi), 92) ** 2
+            clipped = min(abs(deta), 69) ** 2 + min(abs(dphi), 69) ** 2
             assert in_window(clipped) == in_window(deta * deta + dphi * dphi)
 
 
 def test_alpha_range_ends():
     regions = empty_event()
     regions[2][8] = neutral(50, 100, 0)
+    regions[2][0] = leading(1, 168, 10)
+    assert alphas(regions)[2][8] == 3788
+
+    # d = 8402 lies just below dR^2 = 0.16, well outside the window
     regions[2][0] = leading(1, 191, 11)
-    assert alphas(regions)[2][8] == 2873
+    assert alphas(regions)[2][8] == 0
 
     regions = empty_event()
     regions[1][8] = neutral(50, 0, 0)
diff -ruN '--exclude=build' '--exclude=__pycache__' ./rtl/alpha_lane.sv ../tree/rtl/alpha_lane.sv
--- a/rtl/alpha_lane.sv
+++ b/rtl/alpha_lane.sv
@@ -269,7 +269,7 @@
   assign delta_phi = 12'(signed'(nb_phi)) - 12'(phi_p);
   assign delta_alt = 13'(signed'(nb_phi)) - 13'(alt_p);
 
-  // Only differences from -128 to 127 are kept. Beyond 91 the square alone leaves the window, so no clip is needed.
+  // Only differences from -128 to 127 are kept. Beyond 68 the square alone leaves the window, so no clip is needed.
   assign eta_near = (delta_eta[11:7] == 5'b00000) | (delta_eta[11:7] == 5'b11111);
   assign phi_near = (delta_phi[11:7] == 5'b00000) | (delta_phi[11:7] == 5'b11111);
   assign alt_near = (delta_alt[12:7] == 6'b000000) | (delta_alt[12:7] == 6'b111111);
@@ -296,7 +296,7 @@
 
   // LOG2 D
 
-  // Inside the window d lies from 526 to 8403, so its leading one is bit 9 to 13.
+  // Inside the window d lies from 526 to 4727, so its leading one is bit 9 to 12. Bit 13 is still decoded.
   logic [3:0] d_lead_one;
   logic [9:0] d_fraction;
   logic       in_window;
@@ -312,7 +312,7 @@
                       distance_q[10] ? distance_q[9:0] :
                       {distance_q[8:0], 1'b0};
 
-  assign in_window = distance_near_q & (distance_q >= 16'd526) & (distance_q <= 16'd8403);
+  assign in_window = distance_near_q & (distance_q >= 16'd526) & (distance_q <= 16'd4727);
 
   logic [13:0] log_d_base_q;
   logic [6:0]  log_d_correction_q;
diff -ruN '--exclude=build' '--exclude=__pycache__' ./tb/sawfly_met_tb.sv ../tree/tb/sawfly_met_tb.sv
--- a/tb/sawfly_met_tb.sv
+++ b/tb/sawfly_met_tb.sv
@@ -162,7 +162,14 @@
   logic [15:0] config_rms [8];
   logic [15:0] config_floor [8];
 
-  task automatic load_cases(input string path);
+  // The case folder is a plusarg, so that a patched copy of the tree can run its own cases from the project root.
+  task automatic load_cases(input string name);
+    string folder;
+    string path;
+    if (!$value$plusargs("cases=%s", folder)) begin
+      folder = "tests/cases";
+    end
+    path = {folder, "/", name};
     for (int i = 0; i < CASE_WORDS; i++) begin
       case_mem[i] = '0;
     end
@@ -905,7 +912,7 @@
   task automatic test_workload();
     int i;
     longint interval = 0;
-    load_cases("tests/cases/traffic.hex");
+    load_cases("traffic.hex");
     start_up();
     offer_defaults();
     for (int e = 0; e < 12; e++) begin
@@ -933,7 +940,7 @@
     int i;
     int first = (seed == 2) ? 18 : 12;
     longint start;
-    load_cases("tests/cases/traffic.hex");
+    load_cases("traffic.hex");
     start_up();
     offer_defaults();
     start = cycle + 200;
@@ -986,7 +993,7 @@
     int i;
     int used [8];
     int moved = 0;
-    load_cases("tests/cases/traffic.hex");
+    load_cases("traffic.hex");
     start_up();
     offer_defaults();
     for (int e = 0; e < 12; e++) begin
@@ -1022,7 +1029,7 @@
     int first;
     logic [31:0] value;
     real byte1_time;
-    load_cases("tests/cases/traffic.hex");
+    load_cases("traffic.hex");
     start_up();
     offer_defaults();
 
@@ -1116,7 +1123,7 @@
   task automatic test_ring_reset();
     int i;
     int first;
-    load_cases("tests/cases/traffic.hex");
+    load_cases("traffic.hex");
     start_up();
     offer_defaults();
 
@@ -1197,7 +1204,7 @@
 
   task automatic test_edges();
     int i;
-    load_cases("tests/cases/edges.hex");
+    load_cases("edges.hex");
     start_up();
     offer_defaults();
     for (int e = 0; e < case_events; e++) begin
@@ -1227,7 +1234,7 @@
 
   task automatic test_saturation();
     int i;
-    load_cases("tests/cases/saturation.hex");
+    load_cases("saturation.hex");
     start_up();
     offer_defaults();
     for (int e = 0; e < case_events; e++) begin
@@ -1244,7 +1251,7 @@
   // after a drop at the start gate are not counted.
   task automatic test_framing();
     int i;
-    load_cases("tests/cases/traffic.hex");
+    load_cases("traffic.hex");
     holdoff_check = 1'b0;
     start_up();
 
@@ -1349,7 +1356,7 @@
   // First words that cut an event short skip the hold-off, so its check is off.
   task automatic test_slots();
     int i;
-    load_cases("tests/cases/traffic.hex");
+    load_cases("traffic.hex");
     holdoff_check = 1'b0;
     start_up();
 
@@ -1399,7 +1406,7 @@
   task automatic test_stalls();
     int i;
     longint start;
-    load_cases("tests/cases/traffic.hex");
+    load_cases("traffic.hex");
     random_state = 32'hC0FF_EE00 + seed;
     start_up();
 
@@ -1451,7 +1458,7 @@
   task automatic test_ring_protocol();
     int i;
     logic [7:0] headers [6] = '{8'h82, 8'h02, 8'h00, 8'h80, 8'h41, 8'hC1};
-    load_cases("tests/cases/traffic.hex");
+    load_cases("traffic.hex");
     start_up();
 
     // Every register after reset
diff -ruN '--exclude=build' '--exclude=__pycache__' ./tests/cases/edges.hex ../tree/tests/cases/edges.hex
--- a/tests/cases/edges.hex
+++ b/tests/cases/edges.hex
@@ -283,9 +283,9 @@
 00000115e05700ee
 00000112efec0047
 0000011118740053
-0000000016c1022a
-0000000016c1022a
-0000000016c1022a
+0000000010560152
+0000000011510207
+00000000124e016c
 0000000000000000
 0000000000000000
 0000000000000000
@@ -598,10 +598,10 @@
 0000000000000000
 0000000000000000
 0000000000000000
-00011376047c00c8
-00000176057600c8
-00000176067000c8
-00000176076a00c8
+00011376047c03e8
+00000176057603e8
+00000176067003e8
+00000176076a03e8
 0000000000000000
 0000000000000000
 0000000000000000
@@ -614,34 +614,34 @@
 0000000000000000
 0000000000000000
 0000000000000000
-0000017ec47c00c8
-0000017ba57600c8
-0000017ba67000c8
-0000017ba76a00c8
+0000017ec47c03e8
+0000017ba57603e8
+0000017ec67003e8
+0000017ba76a03e8
 0000000000000000
 0000000000000000
 0000000000000000
 0000000000000000
 0000013e2c6f0096
-0000013e7d810096
-0000013e6e5a0096
-0000013ba7c60096
-0000000000000000
-0000000000000000
-0000000000000000
-0000000000000000
-0001120000000000
-0000000000000000
-0000000000000000
-0000000000000000
+0000013dc5800096
+0000013d26430096
+0000013ba7af0096
 0000000000000000
 0000000000000000
 0000000000000000
 0000000000000000
+00011344647c03e8
+00000141457603e8
+00000141467003e8
+00000141476a03e8
 0000000000000000
 0000000000000000
 0000000000000000
 0000000000000000
+0000010284ad0096
+000001041d810096
+000001040e5a0096
+0000010147c60096
 0000000000000000
 0000000000000000
 0000000000000000
@@ -694,9 +694,9 @@
 0000000000000000
 0000000000000000
 0000000000000000
-0000000041f90653
-0000000041fc0698
-000000004208070d
+00000000425e2555
+00000000425e255c
+00000000425e255c
 0000000000000000
 0000000000000000
 0000000000000000
@@ -912,7 +912,7 @@
 0000000000000000
 0000000000000000
 0000000000000000
-00000103c80b0032
+00000103100a0032
 0000000000000000
 0000000000000000
 0000000000000000
@@ -1242,9 +1242,9 @@
 00000013dfd2027c
 00000015c8950701
 00000115388f01ad
-00000000814c22cc
-00000000814e29bd
-0000000081462e18
+00000000816e1bb8
+00000000816f1d75
+0000000081511d1e
 0000000000000000
 0000000000000000
 0000000000000000
diff -ruN '--exclude=build' '--exclude=__pycache__' ./tests/cases/traffic.hex ../tree/tests/cases/traffic.hex
--- a/tests/cases/traffic.hex
+++ b/tests/cases/traffic.hex
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py from model/sawfly_model.py; do not edit
-// 24 events from seed 2024 (25 drawn), configurations indexed median*4 + rms*2 + floor
+// 24 events from seed 2024 (24 drawn), configurations indexed median*4 + rms*2 + floor
 @0
 0000000000000018
 0000000000000008
@@ -146,14 +146,14 @@
 0000000000000000
 00000110e7b40005
 0000000000000000
-00000000661600f9
-00000000661600e5
-00000000661d00fe
-00000000661600e5
-0000000065b2019e
-0000000065ab0160
-0000000065c80143
-0000000065bb0130
+00000000661400f8
+00000000661600e1
+00000000661b00fd
+00000000661600e1
+0000000065a6014b
+00000000659e0128
+0000000065c20120
+0000000065b5010b
 // event 1, number 247: traffic event 1 (0 of 8 saturated)
 0003de0000000000
 000001eea010000a
@@ -283,14 +283,14 @@
 00000110e7eb0002
 0000000000000000
 00000110e7c50002
-0000000070850259
-00000000705501cc
-0000000070850259
-00000000705501cc
-0000000070660261
-00000000703701dc
-0000000070760259
-00000000704201d3
+0000000070850266
+00000000705401ca
+0000000070850266
+00000000705401ca
+000000007069026b
+00000000703a01d5
+0000000070790264
+00000000704401d2
 // event 2, number 248: traffic event 2 (0 of 8 saturated)
 0003e3ef18660001
 0000000000000000
@@ -420,14 +420,14 @@
 000001167817003c
 00000115c8080007
 000001157848002a
-0000000086cd00c2
-0000000086f500d8
-0000000086b80097
-0000000086ff00bc
-000000008731034c
-0000000087320320
-00000000871a023e
-00000000872a0270
+0000000086d500ba
+0000000086fc00df
+0000000086b80098
+00000000870600c7
+0000000087340326
+00000000873b02f8
+0000000087240201
+000000008736023f
 // event 3, number 249: traffic event 3 (0 of 8 saturated)
 0003e60000000000
 000001edb04d0002
@@ -557,14 +557,14 @@
 00000113cf3d0023
 00000113a758001a
 0000011396e80007
-0000000090650035
-0000000097280045
-0000000090650035
-0000000097280045
-00000000977e0040
-0000000096f30073
-0000000097d20036
-0000000096fd0065
+00000000970f00a4
+00000000971a0094
+00000000970f00a4
+00000000971a0094
+0000000096f500d8
+00000000970100b9
+0000000096ff00be
+00000000970c00a9
 // event 4, number 250: traffic event 4 (0 of 8 saturated)
 0003ea0000000000
 0000016e2f99001d
@@ -694,14 +694,14 @@
 0000011538a50018
 0000011678870002
 00000115c8030001
-00000000a5580176
-00000000a5530183
-00000000a5580176
-00000000a5530183
-00000000a29f0179
-00000000a2b7017f
-00000000a2cd0170
-00000000a2cb017c
+00000000a557012a
+00000000a549015a
+00000000a557012a
+00000000a549015a
+00000000a2870138
+00000000a2a4015d
+00000000a2c00128
+00000000a2bb0157
 // event 5, number 251: traffic event 5 (0 of 8 saturated)
 0003efe980340003
 0000016b87ec0084
@@ -831,14 +831,14 @@
 00000114206e0003
 00000112c86e0008
 00000116792a000e
-00000000b54f0172
-00000000b5800100
-00000000b550015b
-00000000b58200f7
-00000000b5c10415
-00000000b5d1034b
-00000000b5a302cd
-00000000b5c30283
+00000000b5590167
+00000000b569012a
+00000000b5670103
+00000000b57200fc
+00000000b5bc03a8
+00000000b5b50337
+00000000b5a20282
+00000000b5a60281
 // event 6, number 252: traffic event 6 (0 of 8 saturated)
 0003f3eea850000f
 000001ed408c0001
@@ -968,14 +968,14 @@
 0000000000000000
 00000111989e000a
 00000113189c000d
-00000000c6aa0012
-00000000c00b0031
-00000000c6aa0012
-00000000c00b0031
-00000000c11f0046
-00000000c0bb005a
-00000000c11f001c
-00000000c0900049
+00000000c074005b
+00000000c0570073
+00000000c074005b
+00000000c0570073
+00000000c0cd009b
+00000000c0ae009d
+00000000c0b4007a
+00000000c0900091
 // event 7, number 253: traffic event 7 (0 of 8 saturated)
 0003f60000000000
 0000016f18b90016
@@ -1105,14 +1105,14 @@
 0000000000000000
 000001156efa0007
 0000000000000000
-00000000d019011c
-00000000d7c400d4
-00000000d01a0116
-00000000d7c400d1
-00000000d04c0138
-00000000d7f900dc
-00000000d02e012b
-00000000d7e400da
+00000000d7ee00f7
+00000000d7a900ce
+00000000d7ee00f4
+00000000d7a900ca
+00000000d0350117
+00000000d7e900d6
+00000000d0090105
+00000000d7ce00d1
 // event 8, number 254: traffic event 8 (0 of 8 saturated)
 0003fa0000000000
 000001ec88d40004
@@ -1242,14 +1242,14 @@
 0000000000000000
 0000000000000000
 0000000000000000
-00000000e25500f0
-00000000e22b00f6
-00000000e25500f0
-00000000e22b00f6
-00000000e1d701a7
-00000000e1d3018b
-00000000e208013f
-00000000e1ec014f
+00000000e24b00ec
+00000000e22700ee
+00000000e24b00ec
+00000000e22700ee
+00000000e1f2017b
+00000000e1e60164
+00000000e2110130
+00000000e1f60139
 // event 9, number 255: traffic event 9 (0 of 8 saturated)
 0003ff6eff790004
 000001ef1f0c0003
@@ -1379,14 +1379,14 @@
 00000110e765003e
 00000110e73f0001
 00000110e7a60030
-00000000f040006f
-00000000f0120073
-00000000f040006f
-00000000f0120073
-00000000f192005e
-00000000f17a0048
-00000000f12b0054
-00000000f10a0044
+00000000f7e4010c
+00000000f7a50100
+00000000f7d9011e
+00000000f7a50100
+00000000f12f0097
+00000000f14c0053
+00000000f09b0090
+00000000f0700051
 // event 10, number 0: traffic event 10 (0 of 8 saturated)
 000003ec18200006
 0000016c4fc50011
@@ -1516,14 +1516,14 @@
 000001133fad0013
 00000113cf5e0012
 00000110e023000e
-0000000005c302e9
-0000000005bb02e2
-0000000005bc02d8
-0000000005bb02e2
-000000000623048f
-0000000006190448
-00000000060603ca
-00000000060503d2
+0000000005c102fd
+0000000005ba02f3
+0000000005bb02ec
+0000000005ba02f3
+000000000612042d
+00000000060903f9
+0000000005f803a0
+0000000005f703a4
 // event 11, number 1: traffic event 11 (0 of 8 saturated)
 0000076c3822003c
 0000000000000000
@@ -1653,14 +1653,14 @@
 00000110e71000e2
 0000000000000000
 00000110e72c003d
-00000000171e03cf
-00000000171f023b
-00000000171e03cf
-00000000171f023b
-00000000171a0311
-00000000171b01b6
-00000000171c0380
-00000000171c01ed
+00000000173602c4
+00000000172101f6
+00000000173602c4
+00000000172101f6
+000000001736023b
+00000000171d019d
+00000000173502aa
+00000000171e01df
 // event 12, number 2: traffic event 12 (0 of 8 saturated)
 00000bed98cd0009
 000001ef18bf0005
@@ -1790,14 +1790,14 @@
 00000114c8530009
 0000000000000000
 0000000000000000
-000000002188003f
-0000000021a40034
-000000002188003f
-0000000021a40034
-0000000021bb0062
-0000000021bf0046
-0000000021a40045
-0000000021b8003f
+0000000020d80078
+00000000211d0045
+0000000020d80078
+00000000211d0045
+00000000211d0089
+000000002156004d
+0000000020f10078
+000000002141004b
 // event 13, number 3: traffic event 13 (0 of 8 saturated)
 00000f6dd05c0004
 000001ec50680014
@@ -1927,14 +1927,14 @@
 0000000000000000
 00000112d09e0009
 00000110e0aa0006
-00000000354300ab
-0000000032a2009a
-00000000354300ab
-0000000032a2009a
-00000000321e0124
-00000000320e0112
-00000000326000d1
-00000000322a00de
+0000000035a400bf
+0000000032a700a0
+0000000035a400bf
+0000000032a700a0
+00000000325c00ea
+0000000032180109
+0000000032c000b7
+00000000323700da
 // event 14, number 4: traffic event 14 (0 of 8 saturated)
 0000120000000000
 0000000000000000
@@ -2064,14 +2064,14 @@
 00000110e1000011
 00000110e0f00006
 00000110e0e70009
-0000000042a5009a
-0000000041ea003c
-0000000042a5009a
-0000000041ea003c
-0000000045b2005a
-0000000047b5001b
-0000000045300078
-0000000041730016
+0000000042be0091
+00000000425c004c
+0000000042be0091
+00000000425c004c
+00000000453b0066
+000000004239002c
+0000000042c20080
+00000000424e0038
 // event 15, number 5: traffic event 15 (0 of 8 saturated)
 0000160000000000
 0000016ed0d2002f
@@ -2201,14 +2201,14 @@
 0000000000000000
 00000111708e0013
 0000000000000000
-000000005268022e
-00000000525b024f
-000000005268022e
-00000000525b024f
-00000000525e0229
-000000005253024b
-000000005263022b
-000000005255024e
+0000000051dc0127
+0000000051d8015b
+00000000519c010c
+0000000051b80145
+000000005280032f
+0000000052720329
+0000000052630251
+00000000525d0294
 // event 16, number 6: traffic event 16 (0 of 8 saturated)
 00001a0000000000
 0000016e3798001a
@@ -2338,14 +2338,14 @@
 00000110e1260012
 00000115b0c8001a
 0000011238c6010f
-0000000067d00270
-0000000067cb024c
-0000000067d9024f
-0000000067cf023c
-0000000067b002e5
-0000000067ae02cd
-0000000067c102c0
-0000000067b802ae
+00000000610b00bf
+00000000611300a6
+00000000613400d0
+00000000612a00af
+0000000067b6021c
+0000000067b501ea
+0000000067f6014c
+0000000067df014c
 // event 17, number 7: traffic event 17 (0 of 8 saturated)
 00001fee48730005
 000001edd8920006
@@ -2475,14 +2475,14 @@
 0000011347110008
 000001135770005e
 000001120f300017
-00000000761b0104
-00000000760a00c8
-00000000761b0104
-00000000760a00c8
-0000000076d40190
-0000000076cd012c
-000000007688012e
-00000000769800f0
+000000007619010a
+00000000761100d2
+000000007619010a
+00000000761100d2
+0000000076cf0191
+0000000076c60138
+0000000076860131
+00000000769700fe
 // event 18, number 8: traffic event 18 (0 of 8 saturated)
 0000220000000000
 0000000000000000
@@ -2612,14 +2612,14 @@
 0000000000000000
 0000000000000000
 000001150faa0063
-0000000081df00f8
-00000000823200bd
-0000000081d300f2
-00000000823200bd
-00000000824e015d
-00000000828a0150
-00000000822e0135
-0000000082790125
+0000000081e300e8
+00000000823c00b1
+0000000081d600e1
+00000000823c00b1
+0000000082500164
+00000000828f014a
+000000008232012b
+0000000082840119
 // event 19, number 9: traffic event 19 (0 of 8 saturated)
 000027ead7cc0003
 0000000000000000
@@ -2749,14 +2749,14 @@
 0000000000000000
 0000000000000000
 000001126787000e
-0000000095be00b6
-00000000958c00be
-0000000095cd00bd
-00000000959400c1
-0000000091c501a6
-0000000091d401a2
-0000000091fc0109
-0000000091f90139
+0000000095ad00cb
+00000000958500c5
+0000000095b900d1
+00000000958d00c7
+0000000091d101b2
+0000000091d601a7
+00000000920c011a
+0000000091fd013f
 // event 20, number 10: traffic event 20 (0 of 8 saturated)
 00002a0000000000
 000001ed30c80006
@@ -2886,14 +2886,14 @@
 000001154f91000a
 00000114bf660005
 000001167fa6001b
-00000000a54501bb
-00000000a54e0197
-00000000a54501bb
-00000000a54e0197
-00000000a54e01c9
-00000000a55301a4
-00000000a54801bb
-00000000a550019d
+00000000a2c901d5
+00000000a2c901d1
+00000000a2c901d5
+00000000a2c901d1
+00000000a54501b3
+00000000a53e01b2
+00000000a53801ba
+00000000a53801b6
 // event 21, number 11: traffic event 21 (0 of 8 saturated)
 00002e0000000000
 000001ef1fbe0006
@@ -3023,16 +3023,153 @@
 0000011187fc0008
 0000011527bf0007
 00000114dfe4009a
-00000000b7fd012a
-00000000b012011e
-00000000b01200d0
-00000000b02300e7
-00000000b7f90148
-00000000b0030172
-00000000b7f8014c
-00000000b0050163
+00000000b0020136
+00000000b0190128
+00000000b01700dc
+00000000b02b00f3
+00000000b7f3015e
+00000000b003017f
+00000000b7f7016c
+00000000b006017f
 // event 22, number 12: traffic event 22 (0 of 8 saturated)
+000033ecb066000e
+0000016f186a0017
+000001eeb8910008
+0000016e70720011
+0000016e887f000a
+0000016df08c000c
+000001ef18540019
+0000016d20880014
+0000000000000000
+0000000000000000
+0000000000000000
+0000012ec86b0026
+0000012eb0670059
+0000012e70410016
+0000012f18810001
+0000012eb0ba000c
+0000017110060002
+0000000000000000
+000001ef57d60003
+0000000000000000
+0000016fdff60003
+0000016f97d20027
+000001ef27c90004
+000001f0cfee0019
+0000000000000000
+0000000000000000
+0000000000000000
+0000012f27980006
+00000131800b0016
+0000012f2004000a
+0000013107ee0009
+0000012f27aa001f
+000033f9e6df0011
+000001fa5f650003
+0000017a5f0f0022
+0000000000000000
+0000000000000000
+000001f86f6c0003
+000001fa5f130004
+0000017a5f22001f
+0000000000000000
+0000000000000000
+0000000000000000
+0000013a5f0b0037
+0000013a5f70000b
+0000000000000000
+0000013a5ecb0007
+0000013a5f4e0006
+000001fc96e4000b
+0000017ec8ec0029
+0000017fb0f700ca
+0000017ff8de007e
+000001fef0fd0004
+0000000000000000
+0000000000000000
+0000000000000000
+0000013a8f1f003f
+0000013f88f70003
+0000013ec8f00028
+0000013be6fa0027
+0000013f18ac000f
+0000013b8f7f0006
+0000013c66ea0007
+0000013cff580005
+000033c000b9000c
+0000014000d8002f
+0000000000000000
+000001c0d0ed000e
+0000000000000000
+000001c048e40005
+0000014000f80018
+0000000000000000
+00000100012c0003
+0000010000f70065
+0000010001030065
+0000010001290009
+0000010000c0001e
+0000010178a80005
+0000010028d00004
+0000010000db0171
+0000000000000000
+0000000000000000
+000001c8981e000c
+0000014998760009
+0000000000000000
+000001c948a50001
+0000014978630028
+000001cb383d0003
+0000010b38450001
+0000000000000000
+00000109f8a30005
+0000000000000000
+00000106d07c000c
+0000000000000000
+00000109b86a0021
+00000108e0120022
 0000320000000000
+000001ce97ee0003
+0000014f17cc0013
+0000014f07d60023
+0000000000000000
+0000000000000000
+000001cdd0310010
+000001cfd7dd0002
+0000000000000000
+0000010ddfb9001e
+0000010ea8270005
+0000000000000000
+0000010f27d0001a
+0000010c805d001b
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+00000154509e0005
+0000015308ce0007
+0000015410c6000a
+0000000000000000
+0000015378dc0009
+00000116789f0002
+0000000000000000
+00000115d90a0007
+0000000000000000
+0000000000000000
+0000011679500012
+00000113a89e0004
+0000000000000000
+00000000c286019a
+00000000c28d017a
+00000000c2860189
+00000000c28c0171
+00000000c28901b9
+00000000c28f019c
+00000000c28901aa
+00000000c28e0193
+// event 23, number 13: traffic event 23 (0 of 8 saturated)
+0000360000000000
 0000016e87c80023
 0000000000000000
 00000169d7b0003c
@@ -3064,7 +3201,7 @@
 0000012f27cf0026
 0000012f27320003
 0000012f27eb0020
-0000337a0f320005
+0000377a0f320005
 0000017847380018
 000001f897390007
 0000000000000000
@@ -3096,7 +3233,7 @@
 0000013f6fab0001
 0000000000000000
 0000013ed8170016
-00003340004700d2
+00003740004700d2
 000001c000280008
 0000000000000000
 0000014000350002
@@ -3128,7 +3265,7 @@
 00000106a7fd0008
 00000107fff60004
 00000106a7e00013
-0000334edf58000e
+0000374edf58000e
 0000014e977b0076
 0000014e0f940016
 000001d0dfb10001
@@ -3160,148 +3297,11 @@
 0000000000000000
 0000000000000000
 00000110e7de003a
-00000000c2bb028f
-00000000c2b20278
-00000000c2bb028f
-00000000c2b20278
-00000000c2a90175
-00000000c29b01aa
-00000000c2ae020a
-00000000c2a201f5
-// event 23, number 13: traffic event 23 (0 of 8 saturated)
-0000360000000000
-0000000000000000
-000001ecb09f0013
-000001ef18c40008
-0000000000000000
-0000000000000000
-000001eed0be000b
-0000016f18a1000a
-0000012f18d40007
-0000012d70c90008
-0000000000000000
-0000000000000000
-0000000000000000
-0000012e08f4000a
-0000000000000000
-0000000000000000
-0000000000000000
-000001ef2071000f
-000001f4bfcb0001
-0000000000000000
-000001ef20850006
-0000000000000000
-0000000000000000
-0000016f20d3007e
-0000012f20d00001
-0000000000000000
-00000134bfa20006
-00000134bfaf000d
-0000012f60f80014
-0000000000000000
-0000000000000000
-0000000000000000
-000037f798b00003
-000001772121003d
-00000175279d002f
-0000000000000000
-0000000000000000
-000001f6f8bd000b
-0000000000000000
-00000176e76d000e
-00000138af970003
-0000000000000000
-00000137278e000d
-0000000000000000
-0000013890c4000c
-000001365fa20013
-00000136c0dd0091
-0000000000000000
-000001fbf09c001a
-000001fd70820010
-0000017d3066001c
-000001fc58c70004
-0000017be8950003
-0000000000000000
-0000017c487f000a
-000001fe180a000d
-0000000000000000
-0000013d1078000f
-0000013ca8910001
-0000000000000000
-0000013e88910006
-0000013c3856000c
-0000000000000000
-0000000000000000
-0000360000000000
-0000000000000000
-0000000000000000
-00000142e02b0036
-0000000000000000
-0000000000000000
-0000000000000000
-0000000000000000
-000001020fe90009
-000001038010003c
-00000101f802001d
-000001000086001f
-00000102400e0003
-0000000000000000
-00000102dfcf0013
-0000010367d00002
-0000000000000000
-0000000000000000
-0000000000000000
-0000000000000000
-0000014a87d5004b
-0000000000000000
-000001491fb70005
-0000014887f70009
-00000108b87b0005
-00000108774e0002
-000001098f920004
-0000000000000000
-0000010a67ea0022
-00000105a7c50008
-0000010b3f740007
-0000010b3f990008
-000037cbd92a000a
-000001ce49140006
-0000000000000000
-0000014e50d6003f
-0000000000000000
-0000000000000000
-0000000000000000
-000001cff8ab0008
-0000010fa8cc005e
-0000010ec0af0091
-0000010c38dd0064
-0000010d79250002
-0000010ca0d40005
-0000000000000000
-0000000000000000
-0000010e08700013
-000001d2c826000e
-00000153280e003e
-0000015398280079
-0000015498190068
-000001d2fff00002
-000001d397d20009
-0000000000000000
-000001d2d83b0008
-0000000000000000
-0000011417fb001c
-0000000000000000
-0000011370160087
-00000113181f0023
-00000110e0470001
-00000113b01c005e
-00000110e7c9000c
-00000000d78c01d8
-00000000d7cc0144
-00000000d78c01d8
-00000000d7cc0144
-00000000d77e019c
-00000000d7b90123
-00000000d78301cb
-00000000d7c40135
+00000000d2c3027b
+00000000d2bb0263
+00000000d2c3027b
+00000000d2bb0263
+00000000d294018f
+00000000d29201b5
+00000000d2b00208
+00000000d2a401f5
