--- a/model/sre_model.py
+++ b/model/sre_model.py
@@ -404,8 +404,8 @@
             | (range_value & 0xFFFFF) << 36 | (velocity & 0xFFFFF) << 16 | (low & 0xFFFF))
 
 
-def empty_record(tag):
-    return record_word(1, REC_EMPTY, tag)
+def empty_record(tag, up_order, down_order):
+    return record_word(1, REC_EMPTY, tag, low=(up_order & 3) << 2 | (down_order & 3))
 
 
 def lost_record(tag, dropped_count):
@@ -437,7 +437,7 @@
 def pair(up, down, range_scale, tag):
     n = min(up['order'], down['order'])
     if n == 0:
-        return [empty_record(tag)]
+        return [empty_record(tag, up['order'], down['order'])]
 
     up_freq = up['freq'][:up['order']]
     down_freq = down['freq'][:down['order']]
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -89,6 +89,31 @@
     ]
 
 
+# An empty record carries the model orders of both chirps. Each order pair that gives one gets a directed
+# peak at the reset configuration, found among every frame's return bins and bins 100, 512 and 900.
+EMPTY_ORDERS = [(0, 0), (0, 1), (0, 2), (1, 0), (2, 0)]
+
+
+def probe_bins(scene, direction):
+    return sorted({int(round(r + direction * v)) for r, v, _ in scene['targets']} | {100, 512, 900})
+
+
+def empty_order_peaks(scenes, frames):
+    cfg = m.default_config()
+    found = {}
+    for frame, scene in enumerate(scenes):
+        up_beats, down_beats = frames[frame]
+        up = [(b, m.refine_chirp(up_beats, b, cfg)['order']) for b in probe_bins(scene, -1)]
+        down = [(b, m.refine_chirp(down_beats, b, cfg)['order']) for b in probe_bins(scene, 1)]
+        for up_bin, up_order in up:
+            for down_bin, down_order in down:
+                orders = (up_order, down_order)
+                if orders in EMPTY_ORDERS and orders not in found:
+                    found[orders] = (frame, up_bin, down_bin, cfg['nco_offset'], cfg['thresh1'], cfg['thresh2'],
+                                     cfg['range_scale'])
+    return [found.get(orders) for orders in EMPTY_ORDERS]
+
+
 # files
 
 def write_frames(path, frames):
@@ -220,6 +245,10 @@
 
 The expected records carry tag 0, and the last one of each peak has its last flag set.
 
+empty_orders.hex holds five peak cases in the same layout, each giving one empty record. Their
+up-chirp and down-chirp model orders are (0, 0), (0, 1), (0, 2), (1, 0) and (2, 0), in that order,
+and they use the reset configuration.
+
 angle.hex holds one angle-unit case a line as four 32-bit words: a_pp, a_qq and a_pq, each a
 26-bit two's complement value in bits [25:0], then the 22 direction bits with b_i in bit i.
 
@@ -247,12 +276,23 @@
     write_frames(os.path.join(args.out, 'frames.hex'), frames)
 
     kinds, saturated = write_peaks(os.path.join(args.out, 'peaks.hex'), frames, peak_list())
+    empty_peaks = empty_order_peaks(scene_list(), frames)
+    if None in empty_peaks:
+        print('gen_cases: no directed peak for the empty-record orders %s'
+              % [orders for orders, peak in zip(EMPTY_ORDERS, empty_peaks) if peak is None])
+        return 1
+    empty_kinds, _ = write_peaks(os.path.join(args.out, 'empty_orders.hex'), frames, empty_peaks)
     write_angle(os.path.join(args.out, 'angle.hex'), angle_cases(rng))
     write_jacobi(os.path.join(args.out, 'jacobi.hex'), jacobi_cases(frames, rng))
     write_readme(os.path.join(args.out, 'README'))
 
     print('peaks: %d with two records, %d with one detection, %d empty; snapshot saturated in cases %s'
           % (kinds['two'], kinds['one'], kinds['empty'], saturated))
+    print('empty orders: up bin, down bin and frame %s'
+          % ', '.join('%d %d %d' % (peak[1], peak[2], peak[0]) for peak in empty_peaks))
+    if empty_kinds['empty'] != len(EMPTY_ORDERS):
+        print('gen_cases: a directed empty-record case gives a detection')
+        return 1
     if not (kinds['two'] and kinds['one'] and kinds['empty'] and saturated):
         print('gen_cases: a record kind or the saturating case is missing')
         return 1
--- a/model/selfcheck.py
+++ b/model/selfcheck.py
@@ -344,7 +344,7 @@
             compare(fixed, m.float_refine_chirp(beats, coarse_bin, cfg), 0, cfg)
             results.append(fixed)
         records = m.pair(results[0], results[1], cfg['range_scale'], 5)
-        if len(records) == 1 and records[0] == m.empty_record(5):
+        if len(records) == 1 and records[0] == m.empty_record(5, results[0]['order'], results[1]['order']):
             empty += 1
     print('     noise only: %d of %d chirps above the default thresholds' % (alarms, 2 * peaks))
     report('noise only: peaks giving one empty record', '%d of %d' % (empty, peaks),
