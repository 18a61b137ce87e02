--- a/design.json
+++ b/design.json
@@ -1,24 +1,24 @@
 {
   "top": "ros",
   "files": [
-    "rtl/ros_sync.sv",
-    "rtl/ros_reset_sync.sv",
-    "rtl/ros_clock_gate.sv",
-    "rtl/ros_sram_bank.sv",
-    "rtl/ros_sram_replica.sv",
-    "rtl/ros_sram_trip.sv",
-    "rtl/ros_sram_twiddle.sv",
-    "rtl/ros_complex_multiply.sv",
-    "rtl/ros_butterfly.sv",
-    "rtl/ros_engine.sv",
-    "rtl/ros_estimator.sv",
-    "rtl/ros_canceller.sv",
-    "rtl/ros_twiddle_table.sv",
-    "rtl/ros_sequencer.sv",
-    "rtl/ros_ingress.sv",
-    "rtl/ros_decoder.sv",
-    "rtl/ros_egress.sv",
-    "rtl/ros.sv"
+    "build/gain/src/rtl/ros_sync.sv",
+    "build/gain/src/rtl/ros_reset_sync.sv",
+    "build/gain/src/rtl/ros_clock_gate.sv",
+    "build/gain/src/rtl/ros_sram_bank.sv",
+    "build/gain/src/rtl/ros_sram_replica.sv",
+    "build/gain/src/rtl/ros_sram_trip.sv",
+    "build/gain/src/rtl/ros_sram_twiddle.sv",
+    "build/gain/src/rtl/ros_complex_multiply.sv",
+    "build/gain/src/rtl/ros_butterfly.sv",
+    "build/gain/src/rtl/ros_engine.sv",
+    "build/gain/src/rtl/ros_estimator.sv",
+    "build/gain/src/rtl/ros_canceller.sv",
+    "build/gain/src/rtl/ros_twiddle_table.sv",
+    "build/gain/src/rtl/ros_sequencer.sv",
+    "build/gain/src/rtl/ros_ingress.sv",
+    "build/gain/src/rtl/ros_decoder.sv",
+    "build/gain/src/rtl/ros_egress.sv",
+    "build/gain/src/rtl/ros.sv"
   ],
   "inc": [],
   "clocks": [
@@ -31,25 +31,25 @@
   ],
   "bench": {
     "top": "ros_tb",
-    "files": ["tb/ros_tb.sv"],
+    "files": ["build/gain/src/tb/ros_tb.sv"],
     "inc": [],
-    "data": ["tests/cases"],
+    "data": ["build/gain/src/tests/cases"],
     "seconds": 40,
     "plusargs": ["+test=workload",
                  "+test=backpressure +seed=3",
                  "+test=lazy_sink",
-                 "+test=config",
+                 "+test=config +then=gain_control",
                  "+test=errors",
-                 "+test=fullscale",
-                 "+test=replica",
-                 "+test=guard",
+                 "+test=fullscale +then=gain_clip",
+                 "+test=replica +then=gain_timing",
+                 "+test=guard +then=gain_scale",
                  "+test=reset_core +seed=5",
-                 "+test=reset_ddc +seed=7",
+                 "+test=reset_ddc +seed=7 +then=gain_reset",
                  "+test=reset_both +seed=11",
                  "+test=backpressure +case=errors +seed=12"]
   },
   "spec": "doc/spec.rst",
-  "model": "model/ros_model.py",
+  "model": "build/gain/src/model/ros_model.py",
   "macros": [
     "RM_IHPSG13_2P_512x32_c2_bm_bist",
     "RM_IHPSG13_1P_512x64_c2_bm_bist",
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -137,8 +137,8 @@
     return (model.THRESHOLD_PAIR, threshold_u << 16 | threshold_d)
 
 
-def control_beat(iterations, guard):
-    return (model.CONTROL, guard << 16 | iterations)
+def control_beat(iterations, guard, gain=0):
+    return (model.CONTROL, guard << 16 | gain << 4 | iterations)
 
 
 def pulse_beats(pulse, code, polarization, samples, count=model.SIZE):
@@ -147,9 +147,9 @@
     return beats
 
 
-def setup_beats(threshold_u, threshold_d, iterations, guard):
+def setup_beats(threshold_u, threshold_d, iterations, guard, gain=0):
     return (replica_beats(0, REPLICAS[UP]) + replica_beats(1, REPLICAS[DOWN])
-            + [threshold_beat(threshold_u, threshold_d), control_beat(iterations, guard)])
+            + [threshold_beat(threshold_u, threshold_d), control_beat(iterations, guard, gain)])
 
 
 # -----------------------------------------------------------------------------
@@ -210,8 +210,8 @@
         points = ", ".join("U %d D %d" % (p["U"], p["D"]) for p in result.estimate_points) or "none"
         if any(p["U"] or p["D"] for p in result.estimate_points):
             self.estimate_seen = True
-        line = "  %-9s pulse %5d  N %d  G %3d  sat %d  err %d  estimate points [%s]" % (
-            case, pulse, header["iterations"], guard, result.saturation, header["decode_error"], points)
+        line = "  %-13s pulse %5d  N %d  G %3d  P %d  sat %d  err %d  estimate points [%s]" % (
+            case, pulse, header["iterations"], guard, header["gain"], result.saturation, header["decode_error"], points)
         if result.clipped_passes == {"replica"}:
             sys.exit("gen_vectors: pulse %d clips in the replica pass alone" % pulse)
         if result.clipped_passes:
@@ -219,18 +219,19 @@
         print(line)
         if first_only is None or header["iterations"] == 0:
             return
-        reference = model.process_window(first_only, code, 0, 0xFFFF, 0xFFFF, guard, *replicas)
-        uncancelled = model.process_window(window, code, 0, 0xFFFF, 0xFFFF, guard, *replicas)
+        gain = header["gain"]
+        reference = model.process_window(first_only, code, 0, 0xFFFF, 0xFFFF, guard, *replicas, gain)
+        uncancelled = model.process_window(window, code, 0, 0xFFFF, 0xFFFF, guard, *replicas, gain)
         before = residue_rms(uncancelled.first, reference.first, guard)
         after = residue_rms(result.first, reference.first, guard)
         self.cancel_gains.append(20 * np.log10(before / after))
         peak = np.hypot(uncancelled.second[0].astype(float), uncancelled.second[1].astype(float)).max()
-        print("  %-9s             second-trip peak %.0f LSB, residue in first trip %.2f -> %.2f LSB rms (%.1f dB)"
+        print("  %-13s             second-trip peak %.0f LSB, residue in first trip %.2f -> %.2f LSB rms (%.1f dB)"
               % ("", peak, before, after, 20 * np.log10(before / after)))
         if case == "guard":
             level = np.maximum(np.abs(uncancelled.second[0]), np.abs(uncancelled.second[1]))
             gate = int(np.argmax(level))
-            print("  %-9s             largest second-trip level %d LSB at gate %d, %d valid gates"
+            print("  %-13s             largest second-trip level %d LSB at gate %d, %d valid gates"
                   % ("", level[gate], gate, model.SIZE - guard))
 
 
@@ -278,7 +279,7 @@
     return case
 
 
-UNLISTED_CONTROL_BITS = 0xFE00FFFC
+UNLISTED_CONTROL_BITS = 0xFE00FF8C
 UNLISTED_HEADER_BITS = 0x0000FFFC
 
 
@@ -421,8 +422,144 @@
     return case
 
 
+# -----------------------------------------------------------------------------
+# Profile gain cases
+# -----------------------------------------------------------------------------
+
+FULL_SCALE = 32767
+
+
+def single_echo(seed, code, polarization, gate, amplitude, phase):
+    """One first-trip echo, amplitude as a fraction of full scale, no second trip."""
+    target = Target(gate, amplitude * FULL_SCALE, phase, 0.0)
+    scene = Scene(seed, first=[target], second=[], v_gain=1.0, v_phase=0.0)
+    return scene.window(code, 0, polarization)[0]
+
+
+def gain_control_case():
+    case = Case("gain_control")
+    scene = Scene(113, **MIXED_SCENE)
+    case.add(setup_beats(70, 110, 1, 63, gain=1))
+    window, first_only = scene.window(DOWN, 0, H)
+    case.add_pulse(1001, DOWN, H, window, first_only)
+
+    # one bit of P at a time, unlisted bits set
+    beat_type, payload = control_beat(2, 63, gain=2)
+    case.add([(beat_type, payload | UNLISTED_CONTROL_BITS)])
+    window, first_only = scene.window(DOWN, 0, V)
+    case.add_pulse(1002, DOWN, V, window, first_only)
+
+    # N = 0: inverse 0 carries the gain
+    case.add([control_beat(0, 20, gain=4)])
+    window, first_only = scene.window(UP, 1, H)
+    case.add_pulse(1003, UP, H, window, first_only)
+    return case
+
+
+# code, polarization, gate, amplitude and phase of each echo
+SCALE_ECHOES = [(UP, H, 40, 0.80, 0.3), (UP, V, 117, 0.86, 1.9),
+                (DOWN, H, 262, 0.93, -2.8), (DOWN, V, 349, 1.00, 0.6)]
+
+
+def gain_scale_case():
+    case = Case("gain_scale")
+    case.add(setup_beats(90, 60, 2, 63, gain=6))
+    for index, (code, polarization, gate, amplitude, phase) in enumerate(SCALE_ECHOES):
+        case.add_pulse(1101 + index, code, polarization, single_echo(137 + index, code, polarization, gate,
+                                                                     amplitude, phase))
+    return case
+
+
+HEADROOM_GATES = (100, 164)
+HEADROOM_AMPLITUDE = 0.66
+ROTATED_AMPLITUDE = 0.64
+
+
+def gain_headroom_case():
+    case = Case("gain_headroom")
+    case.add(setup_beats(90, 60, 0, 0, gain=6))
+    targets = [Target(gate, HEADROOM_AMPLITUDE * FULL_SCALE, 0.0, 0.0) for gate in HEADROOM_GATES]
+    window, _ = Scene(149, first=targets, second=[]).window(UP, 0, H)
+    case.add_pulse(1201, UP, H, window)
+
+    case.add([control_beat(0, 0, gain=7)])
+    case.add_pulse(1202, UP, H, single_echo(151, UP, H, 300, ROTATED_AMPLITUDE, np.pi / 4))
+    return case
+
+
+def gain_clip_case():
+    case = Case("gain_clip")
+    case.add(setup_beats(90, 60, 1, 63, gain=7))
+    case.add_pulse(1301, UP, H, single_echo(157, UP, H, 200, 1.0, 0.0))
+    case.add_pulse(1302, DOWN, V, single_echo(159, DOWN, V, 70, 1.0, np.pi))
+    case.add_pulse(1303, UP, V, single_echo(163, UP, V, 330, 0.3, 1.2))
+    return case
+
+
+LAST_PAIR_GATE = 255
+LAST_PAIR_AMPLITUDE = 0.65
+
+
+def gain_last_case():
+    case = Case("gain_last")
+    case.add(setup_beats(90, 60, 0, 0, gain=7))
+    case.add_pulse(1401, UP, H, single_echo(167, UP, H, LAST_PAIR_GATE, LAST_PAIR_AMPLITUDE, 0.0))
+    return case
+
+
+def gain_timing_case():
+    """P changes between the H and V pulse of a pair, and again during a drain."""
+    case = Case("gain_timing")
+    scene = Scene(173, **WORKLOAD_SCENE)
+    case.add(setup_beats(90, 60, 1, 63, gain=2))
+    window, first_only = scene.window(UP, 0, H)
+    case.add_pulse(1501, UP, H, window, first_only)
+
+    case.add([control_beat(1, 63, gain=5)])
+    window, first_only = scene.window(UP, 0, V)
+    case.add_pulse(1502, UP, V, window, first_only)
+
+    # The testbench stalls the sink in the drain of 1502, so this word arrives
+    # while 1503 is in flight and 1502 still leaves.
+    window, first_only = scene.window(DOWN, 1, H)
+    case.add_pulse(1503, DOWN, H, window, first_only)
+    case.add([control_beat(1, 63, gain=3)])
+    window, first_only = scene.window(DOWN, 1, V)
+    case.add_pulse(1504, DOWN, V, window, first_only)
+    return case
+
+
+def gain_keep_case():
+    """P set, then rst_ddc_n alone while the stream is idle."""
+    case = Case("gain_keep")
+    scene = Scene(179, **WORKLOAD_SCENE)
+    case.add(setup_beats(90, 60, 1, 63, gain=5))
+    window, first_only = scene.window(UP, 0, H)
+    case.add_pulse(1601, UP, H, window, first_only)
+
+    case.separator.ddc_reset()
+    window, first_only = scene.window(UP, 0, V)
+    case.add_pulse(1602, UP, V, window, first_only)
+    return case
+
+
+def gain_restart_case():
+    """Replicas and a pulse after rst_core_n, with no control word."""
+    separator = model.Separator()
+    separator.run(gain_keep_case().beats)
+    separator.core_reset()
+    case = Case("gain_restart", separator)
+    scene = Scene(181, **MIXED_SCENE)
+    case.add(replica_beats(0, REPLICAS[UP]) + replica_beats(1, REPLICAS[DOWN]))
+    window, _ = scene.window(UP, 0, H)
+    case.add_pulse(1701, UP, H, window)
+    return case
+
+
 CASES = [workload_case, mixed_case, config_case, errors_case, fullscale_case,
-         replica_case, guard_case, restart_case, resume_case]
+         replica_case, guard_case, restart_case, resume_case,
+         gain_control_case, gain_scale_case, gain_headroom_case, gain_clip_case,
+         gain_last_case, gain_timing_case, gain_keep_case, gain_restart_case]
 
 # -----------------------------------------------------------------------------
 # Expected outcomes
@@ -439,8 +576,30 @@
     "guard": [(601, 0, 0)],
     "restart": [(701, 0, 0), (702, 0, 0)],
     "resume": [(801, 1, 0), (802, 1, 0)],
+    "gain_control": [(1001, 0, 0), (1002, 0, 0), (1003, 0, 0)],
+    "gain_scale": [(1101, 0, 0), (1102, 0, 0), (1103, 0, 0), (1104, 0, 0)],
+    "gain_headroom": [(1201, 0, 0), (1202, 0, 0)],
+    "gain_clip": [(1301, 0, 1), (1302, 0, 1), (1303, 0, 0)],
+    "gain_last": [(1401, 0, 1)],
+    "gain_timing": [(1501, 0, 0), (1502, 0, 0), (1503, 0, 0), (1504, 0, 0)],
+    "gain_keep": [(1601, 0, 0), (1602, 1, 0)],
+    "gain_restart": [(1701, 0, 0)],
+}
+
+# P and N in each header
+EXPECTED_GAIN = {
+    "gain_control": [(1, 1), (2, 2), (4, 0)],
+    "gain_scale": [(6, 2)] * 4,
+    "gain_headroom": [(6, 0), (7, 0)],
+    "gain_clip": [(7, 1)] * 3,
+    "gain_last": [(7, 0)],
+    "gain_timing": [(2, 1), (5, 1), (5, 1), (3, 1)],
+    "gain_keep": [(5, 1), (5, 1)],
+    "gain_restart": [(0, 2)],
 }
 
+HALF_SCALE = 16384
+
 
 def check_case(case):
     found = []
@@ -460,6 +619,119 @@
             sys.exit("gen_vectors: the first restart pulse does not show the reset configuration")
     if case.name == "fullscale" and "forward 0" not in case.separator.results[-2][1].clipped_passes:
         sys.exit("gen_vectors: the full-scale pulse does not clip in forward 0")
+    if case.name in EXPECTED_GAIN:
+        check_gain_case(case)
+
+
+def check_gain_case(case):
+    name = case.name
+    headers = [header for header, _ in case.separator.results[-len(case.packets):]]
+    results = case_results(case)
+    fields = [(packet[0] >> 28 & 7, packet[0] >> 44 & 3) for packet in case.packets]
+    if fields != EXPECTED_GAIN[name]:
+        sys.exit("gen_vectors: %s headers carry P and N %s, expected %s" % (name, fields, EXPECTED_GAIN[name]))
+
+    # 2^P times the release 1.0 profiles, apart from rounding. The rounding of
+    # the P stages that release 1.0 scales stays below 2^(P + 1) LSB.
+    replicas = (REPLICAS[UP], REPLICAS[DOWN])
+    for header, result in zip(headers, results):
+        if header["gain"] == 0 or result.saturation:
+            continue
+        plain = model.process_window(case.windows[header["pulse"]][0], header["code"], header["iterations"],
+                                     header["threshold_u"], header["threshold_d"], header["guard"], *replicas)
+        scale = 1 << header["gain"]
+        for gained, reference in ((result.first, plain.first), (result.second, plain.second)):
+            error = max(np.abs(gained[0] - scale * reference[0]).max(), np.abs(gained[1] - scale * reference[1]).max())
+            if error > 2 * scale:
+                sys.exit("gen_vectors: pulse %d is %d LSB off %d times its P = 0 profile"
+                         % (header["pulse"], error, scale))
+
+    if name == "gain_scale":
+        gates = [gate % 64 for _, _, gate, _, _ in SCALE_ECHOES]
+        if len(set(gates)) != len(gates):
+            sys.exit("gen_vectors: gain_scale has two echoes on gates equal modulo 64")
+        # peak as max(|I|, |Q|) of the first trip
+        for (_, _, gate, _, _), result in zip(SCALE_ECHOES, results):
+            level = np.maximum(np.abs(result.first[0]), np.abs(result.first[1]))
+            if not HALF_SCALE <= level.max() <= FULL_SCALE or int(np.argmax(level)) != gate:
+                sys.exit("gen_vectors: gain_scale peak %d at gate %d, expected half to full scale at gate %d"
+                         % (level.max(), np.argmax(level), gate))
+
+    if name == "gain_headroom":
+        # With the unscaled stages first, the two echoes 64 gates apart add up and clip.
+        window = case.windows[1201][0]
+        first_shifts = model.gain_shifts(6)[::-1]
+        if not inverse_clips(*replica_products(window)["U"], first_shifts):
+            sys.exit("gen_vectors: gain_headroom would not clip with the unscaled stages first")
+        magnitude = peak_magnitude(results[1].first)
+        if not 0.98 * FULL_SCALE <= magnitude <= FULL_SCALE or peak_level(results[1].first) > 0.75 * FULL_SCALE:
+            sys.exit("gen_vectors: gain_headroom 45-degree echo peaks at %.0f (level %d), expected just within "
+                     "full scale" % (magnitude, peak_level(results[1].first)))
+
+    if name == "gain_clip":
+        passes = [results[0].clipped_passes, results[1].clipped_passes]
+        extremes = (results[0].first[0].max(), results[1].first[0].min())
+        if passes != [{"inverse 1"}] * 2 or extremes != (32767, -32768):
+            sys.exit("gen_vectors: gain_clip clips in %s to %s, expected only the last inverse pass, at both ends"
+                     % (passes, extremes))
+
+    if name == "gain_last":
+        products = replica_products(case.windows[1401][0])
+        clips = {engine: inverse_clips(*products[engine], model.gain_shifts(7)) for engine in ("U", "D")}
+        if results[0].clipped_passes != {"inverse 0"} or clips != {"U": [(model.STAGES - 1, 255)], "D": []}:
+            sys.exit("gen_vectors: gain_last clips in %s at %s, expected only stage 8 pair 255 of engine U"
+                     % (sorted(results[0].clipped_passes), clips))
+
+    if name == "gain_restart":
+        header = headers[0]
+        before = model.process_window(case.windows[1701][0], header["code"], header["iterations"],
+                                      header["threshold_u"], header["threshold_d"], header["guard"], *replicas,
+                                      EXPECTED_GAIN["gain_keep"][0][0])
+        gates = case.packets[0][0] >> 32 & 0x3FF
+        if gates != model.SIZE or np.array_equal(before.first[0], results[0].first[0]):
+            sys.exit("gen_vectors: the gain_restart pulse does not show the reset configuration")
+
+
+def case_results(case):
+    return [result for _, result in case.separator.results[-len(case.packets):]]
+
+
+def peak_level(profile):
+    return int(np.maximum(np.abs(profile[0]), np.abs(profile[1])).max())
+
+
+def peak_magnitude(profile):
+    return float(np.hypot(profile[0].astype(float), profile[1].astype(float)).max())
+
+
+def replica_products(window):
+    """Forward 0 and replica pass of both engines, the input of inverse 0."""
+    samples = np.asarray(window, dtype=np.int64).reshape(model.SIZE, 2)
+    re = np.zeros(model.SIZE, dtype=np.int64)
+    im = np.zeros(model.SIZE, dtype=np.int64)
+    re[model.BITREV9] = samples[:, 0]
+    im[model.BITREV9] = samples[:, 1]
+    x_re, x_im, _ = model.forward_scaled(re, im)
+    return {engine: model.replica_multiply(x_re, x_im, *REPLICAS[code])[:2]
+            for engine, code in (("U", UP), ("D", DOWN))}
+
+
+def inverse_clips(re, im, shifts):
+    """Stage and pair of every clipping butterfly of an inverse transform."""
+    re = np.array(re, dtype=np.int64)
+    im = np.array(im, dtype=np.int64)
+    clips = []
+    for stage in range(model.STAGES):
+        a, b, k = model.stage_pairs(stage, inverse=True)
+        operands = (re[a], im[a], re[b], im[b], model.TWIDDLE_RE[k], -model.TWIDDLE_IM[k])
+        *outputs, clip = model.butterfly(*operands, shifts[stage], stage == 0)
+        if clip:
+            for j in range(256):
+                pair = [value[j:j + 1] for value in operands]
+                if model.butterfly(*pair, shifts[stage], stage == 0)[4]:
+                    clips.append((stage, j))
+        re[a], im[a], re[b], im[b] = outputs
+    return clips
 
 
 # -----------------------------------------------------------------------------
--- a/model/ros_model.py
+++ b/model/ros_model.py
@@ -9,6 +9,7 @@
 SIZE = 512
 STAGES = 9
 GUARD_MASK = 0x1FF
+GAIN_MASK = 0x7
 
 # -----------------------------------------------------------------------------
 # Beat types
@@ -24,6 +25,7 @@
 DEFAULT_THRESHOLD = 0xFFFF
 DEFAULT_ITERATIONS = 2
 DEFAULT_GUARD = 0
+DEFAULT_GAIN = 0
 
 # -----------------------------------------------------------------------------
 # Arithmetic
@@ -104,16 +106,20 @@
 
 
 def transform(re, im, inverse, shift):
-    """In-place radix-2 transform on storage addresses, pair order of the sequencer."""
+    """In-place radix-2 transform on storage addresses, pair order of the sequencer.
+
+    shift is one value for every stage or a list of nine, one per stage.
+    """
     re = np.array(re, dtype=np.int64)
     im = np.array(im, dtype=np.int64)
+    shifts = [shift] * STAGES if np.isscalar(shift) else list(shift)
     clipped = False
     for stage in range(STAGES):
         a, b, k = stage_pairs(stage, inverse)
         w_re = TWIDDLE_RE[k]
         w_im = -TWIDDLE_IM[k] if inverse else TWIDDLE_IM[k]
         upper_re, upper_im, lower_re, lower_im, clip = butterfly(
-            re[a], im[a], re[b], im[b], w_re, w_im, shift, stage == 0)
+            re[a], im[a], re[b], im[b], w_re, w_im, shifts[stage], stage == 0)
         re[a], im[a], re[b], im[b] = upper_re, upper_im, lower_re, lower_im
         clipped = clipped or clip
     return re, im, clipped
@@ -131,6 +137,15 @@
     return transform(re, im, inverse=True, shift=16)
 
 
+def gain_shifts(gain):
+    """Stage shifts of the last inverse transform: the last P stages are unscaled."""
+    return [16] * (STAGES - gain) + [15] * gain
+
+
+def inverse_gained(re, im, gain):
+    return transform(re, im, inverse=True, shift=gain_shifts(gain))
+
+
 # -----------------------------------------------------------------------------
 # Replica, estimate and cancel
 # -----------------------------------------------------------------------------
@@ -179,7 +194,7 @@
         self.estimate_points = estimate_points
 
 
-def process_window(samples, code, iterations, threshold_u, threshold_d, guard, replica_u, replica_d):
+def process_window(samples, code, iterations, threshold_u, threshold_d, guard, replica_u, replica_d, gain=0):
     """samples: 512 (I, Q) pairs; replicas: (re, im) arrays. Returns a PulseResult."""
     samples = np.asarray(samples, dtype=np.int64).reshape(SIZE, 2)
     clipped_passes = set()
@@ -203,10 +218,10 @@
             clipped_passes.add("replica")
         xr[engine] = (re, im)
 
-    # inverse 0
+    # inverse 0, the last inverse when N = 0
     profile = {}
     for engine in ("U", "D"):
-        re, im, clip = inverse_scaled(*xr[engine])
+        re, im, clip = inverse_gained(*xr[engine], gain if iterations == 0 else 0)
         if clip:
             clipped_passes.add("inverse 0")
         profile[engine] = (re, im)
@@ -235,7 +250,7 @@
             y_re, y_im, clip = cancel(*xr[engine], *spectrum[engine], *k_lane[engine])
             if clip:
                 clipped_passes.add("cancel %d" % iteration)
-            re, im, clip = inverse_scaled(y_re, y_im)
+            re, im, clip = inverse_gained(y_re, y_im, gain if iteration == iterations else 0)
             if clip:
                 clipped_passes.add("inverse %d" % iteration)
             profile[engine] = (re, im)
@@ -251,14 +266,15 @@
 # -----------------------------------------------------------------------------
 
 
-def header_beat(pulse, polarization, code, iterations, saturation, decode_error, guard):
+def header_beat(pulse, polarization, code, iterations, saturation, decode_error, guard, gain=0):
     return ((pulse & 0xFFFF) << 48
             | (polarization & 1) << 47
             | (code & 1) << 46
             | (iterations & 3) << 44
             | int(saturation) << 43
             | int(decode_error) << 42
-            | (SIZE - guard) << 32)
+            | (SIZE - guard) << 32
+            | (gain & GAIN_MASK) << 28)
 
 
 def range_beat(first_re, first_im, second_re, second_im):
@@ -291,6 +307,7 @@
         self.threshold_d = DEFAULT_THRESHOLD
         self.iterations = DEFAULT_ITERATIONS
         self.guard = DEFAULT_GUARD
+        self.gain = DEFAULT_GAIN
         self.replica_valid = [False, False]
         self.decode_error = False
         self.state = self.IDLE
@@ -347,6 +364,7 @@
                     "threshold_u": self.threshold_u,
                     "threshold_d": self.threshold_d,
                     "guard": self.guard,
+                    "gain": self.gain,
                     "decode_error": self.decode_error,
                 }
                 self.decode_error = False
@@ -365,6 +383,7 @@
             self.threshold_d = payload & 0xFFFF
         elif beat_type == CONTROL:
             self.iterations = payload & 3
+            self.gain = (payload >> 4) & GAIN_MASK
             self.guard = (payload >> 16) & GUARD_MASK
         else:
             self.decode_error = True
@@ -380,11 +399,11 @@
         header = self.header
         result = process_window(
             self.samples, header["code"], header["iterations"], header["threshold_u"],
-            header["threshold_d"], header["guard"], self.replica[0], self.replica[1])
+            header["threshold_d"], header["guard"], self.replica[0], self.replica[1], header["gain"])
         self.results.append((header, result))
         packet = [header_beat(header["pulse"], header["polarization"], header["code"],
                               header["iterations"], result.saturation, header["decode_error"],
-                              header["guard"])]
+                              header["guard"], header["gain"])]
         for gate in range(SIZE):
             packet.append(range_beat(result.first[0][gate], result.first[1][gate],
                                      result.second[0][gate], result.second[1][gate]))
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -272,3 +272,47 @@
     lines[5] = "%016x" % (int(lines[5], 16) ^ 1)
     edited.write_text("\n".join(lines) + "\n")
     assert stale_files(tmp_path) == ["guard.results.hex"]
+
+
+# -----------------------------------------------------------------------------
+# (g) profile gain
+# -----------------------------------------------------------------------------
+
+
+@pytest.mark.parametrize("gain", [1, 4, 7])
+def test_gain_scales_inverse(gain):
+    values = random_vector(gain, 23000 >> gain)
+    re, im, clipped = model.inverse_gained(np.real(values).astype(np.int64), np.imag(values).astype(np.int64), gain)
+    result = (re + 1j * im)[model.BITREV9]
+    reference = np.fft.ifft(values) * (1 << gain)
+    assert not clipped
+    assert max(np.abs(result.real - reference.real).max(), np.abs(result.imag - reference.imag).max()) <= 2 << gain
+
+
+def headroom_clips(shifts):
+    """Two in-phase peaks 64 gates apart, each about half of full scale after a gain of 64."""
+    profile = np.zeros(model.SIZE)
+    profile[[100, 164]] = 17000 / 64
+    values = np.round(np.fft.fft(profile))
+    _, _, clipped = model.transform(np.real(values).astype(np.int64), np.imag(values).astype(np.int64), True, shifts)
+    return clipped
+
+
+def test_gain_stages_last_keep_headroom():
+    assert not headroom_clips(model.gain_shifts(6))
+
+
+def test_headroom_check_fails_with_gain_stages_first():
+    assert headroom_clips(model.gain_shifts(6)[::-1])
+
+
+def test_gain_register():
+    separator = model.Separator()
+    separator.push(model.CONTROL, 0x00120051)
+    assert (separator.gain, separator.iterations, separator.guard) == (5, 1, 0x12)
+    separator.ddc_reset()
+    assert separator.gain == 5
+    separator.core_reset()
+    assert separator.gain == 0
+    header = model.header_beat(1, 0, 0, 2, False, False, 0, 7)
+    assert header >> 28 & 0xF == 7
--- a/tb/ros_tb.sv
+++ b/tb/ros_tb.sv
@@ -24,6 +24,11 @@
   localparam int DDC_PERIOD_PS     = 16667;
   localparam int RESET_DDC_PERIODS = 4;
   localparam int DECODE_ERROR_BIT  = 42;
+  localparam int CONTROL_WATCH     = 8;
+  localparam int TIMING_STALL      = 6000;
+
+  // The bench runs from the project root on the patched copy of the sources.
+  localparam string CASE_DIR = "build/gain/src/tests/cases/";
 
   localparam int SINK_ALWAYS = 0;
   localparam int SINK_RANDOM = 1;
@@ -72,6 +77,8 @@
   // ---------------------------------------------------------------------------
 
   string       test_name      = "workload";
+  string       then_name      = "";
+  string       run_label      = "";
   string       stalled_case   = "mixed";
   int unsigned seed           = 1;
   real         period_ns      = 8.333;
@@ -93,6 +100,7 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("case=%s", stalled_case));
+    void'($value$plusargs("then=%s", then_name));
 
     core_period_ps = int'(period_ns * 1000.0);
     core_period    = core_period_ps / 1000.0;
@@ -113,7 +121,8 @@
     if (sink_random == 0) sink_random = 1;
     if (test_random == 0) test_random = 1;
 
-    $display("ros_tb: test %s seed %0d clk_core %0d ps clk_ddc %0d ps phase %0d ps", test_name, seed, core_period_ps,
+    run_label = (then_name == "") ? test_name : {test_name, " then ", then_name};
+    $display("ros_tb: test %s seed %0d clk_core %0d ps clk_ddc %0d ps phase %0d ps", run_label, seed, core_period_ps,
              DDC_PERIOD_PS, ddc_phase_ps);
   endtask
 
@@ -187,10 +196,10 @@
 
   task automatic end_run();
     if (error_count == 0) begin
-      $display("ros_tb: %s passed, %0d packets, %0d core cycles", test_name, packets_received, core_cycle);
+      $display("ros_tb: %s passed, %0d packets, %0d core cycles", run_label, packets_received, core_cycle);
       $display("BENCH PASS");
     end else begin
-      $display("ros_tb: %s failed with %0d errors", test_name, error_count);
+      $display("ros_tb: %s failed with %0d errors", run_label, error_count);
       $display("BENCH FAIL");
     end
     $finish;
@@ -242,13 +251,13 @@
   endfunction
 
   task automatic load_case(input int bank, input string name);
-    string beat_path   = {"tests/cases/", name, ".beats.hex"};
-    string result_path = {"tests/cases/", name, ".results.hex"};
+    string beat_path   = {CASE_DIR, name, ".beats.hex"};
+    string result_path = {CASE_DIR, name, ".results.hex"};
     int    entries;
 
     case_name[bank] = name;
     if (!file_exists(beat_path) || !file_exists(result_path)) begin
-      $display("ERROR: vector files of case %s not found under tests/cases", name);
+      $display("ERROR: vector files of case %s not found under %s", name, CASE_DIR);
       $display("BENCH FAIL");
       $finish;
     end
@@ -506,8 +515,8 @@
   int          stall_cycles        = 0;
 
   function automatic string header_text(input logic [63:0] header);
-    return $sformatf("pulse %0d pol %0d code %0d N %0d sat %0d err %0d gates %0d (raw %h)", header[63:48], header[47],
-                     header[46], header[45:44], header[43], header[42], header[41:32], header);
+    return $sformatf("pulse %0d pol %0d code %0d N %0d P %0d sat %0d err %0d gates %0d (raw %h)", header[63:48],
+                     header[47], header[46], header[45:44], header[30:28], header[43], header[42], header[41:32], header);
   endfunction
 
   task automatic check_result_beat();
@@ -659,7 +668,10 @@
     join
   endtask
 
+  bit tests_started = 1'b0;
+
   task automatic initial_reset();
+    tests_started = 1'b1;
     #(0.1);
     rst_core_n = 1'b0;
     rst_ddc_n  = 1'b0;
@@ -695,13 +707,26 @@
     repeat (count) @(posedge clk_core);
   endtask
 
-  task automatic finish_run(input int tail_cycles);
+  task automatic finish_test(input int tail_cycles);
     wait (source_index >= source_end && !next_program && !then_program);
     wait (expect_head == expect_tail);
     wait_core_cycles(tail_cycles);
     if (result_beat != 0)
       report_error($sformatf("packet ended after %0d beats without res_last", result_beat));
-    end_run();
+  endtask
+
+  // A test that follows another in the same run pulses both resets together, which leaves no decode
+  // error behind. Its packets must be expected only after that reset, which clears the queue.
+  task automatic start_traffic(input int bank, input int first, input int last_plus_one);
+    real offset;
+
+    if (tests_started) begin
+      offset = random_fraction_ns(core_period);
+      pulse_resets(1'b1, offset, 1'b1, offset, bank, first, last_plus_one);
+    end else begin
+      initial_reset();
+      start_source(bank, first, last_plus_one);
+    end
   endtask
 
   task automatic play_case(input string name, input int gap_percent, input int mode, input int tail_cycles);
@@ -711,7 +736,7 @@
     expect_packets(0, 0, packet_total[0], 1'b0);
     initial_reset();
     start_source(0, 0, beat_total[0]);
-    finish_run(tail_cycles);
+    finish_test(tail_cycles);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -734,7 +759,7 @@
       report_error($sformatf("only %0d intervals between packets measured", pulse_intervals));
     if (pulse_cycles > longint'(PULSE_CYCLE_LIMIT))
       report_error($sformatf("%0d cycles between packets, limit %0d", pulse_cycles, PULSE_CYCLE_LIMIT));
-    finish_run(0);
+    finish_test(0);
   endtask
 
   // The sink stops in the middle of packet 0 until the copy-out of pulse 1 waits behind that drain and
@@ -810,7 +835,7 @@
       wait (expect_head == expect_tail);
       $display("ros_tb: rst_core_n pulsed %0d clk_core cycles after write %0d of the FIFO", step % 5, pointer);
     end
-    finish_run(2000);
+    finish_test(2000);
   endtask
 
   // rst_ddc_n swept over the clk_core cycles of a beat's crossing, each time during the load of one
@@ -860,7 +885,7 @@
     wait_core_cycles(100);
     pulse_resets(1'b0, 0.0, 1'b1, random_fraction_ns(ddc_period), 1, header_index[1][2], beat_total[1]);
     $display("ros_tb: rst_ddc_n pulsed while the stream was idle");
-    finish_run(2000);
+    finish_test(2000);
   endtask
 
   // Both resets, together or overlapping, after random traffic of random length
@@ -906,22 +931,110 @@
         expect_packets(0, 0, packet_total[0], 1'b1);
     end
 
-    finish_run(2000);
+    finish_test(2000);
   endtask
 
   // ---------------------------------------------------------------------------
-  // Sequence
+  // Profile gain
   // ---------------------------------------------------------------------------
 
-  initial begin : main
-    read_options();
-    fork
-      drive_core_clock();
-      drive_ddc_clock();
-      watchdog(4.0e6);
-    join_none
+  task automatic play_gain_case(input string name);
+    load_case(0, name);
+    source_gap_percent = 0;
+    sink_mode          = SINK_ALWAYS;
+    sink_stall_cycles  = 0;
+    start_traffic(0, 0, beat_total[0]);
+    expect_packets(0, 0, packet_total[0], 1'b0);
+    finish_test(2000);
+  endtask
+
+  // packets and beats taken by the sink at each accepted control word
+  int control_seen = 0;
+  int control_packets [CONTROL_WATCH];
+  int control_beats   [CONTROL_WATCH];
+
+  always @(posedge clk_ddc) begin : control_monitor
+    if (rst_ddc_n && rst_core_n && smp_valid && smp_ready && smp_data[35:32] == 4'h6 && control_seen < CONTROL_WATCH) begin
+      control_packets[control_seen] = packets_received;
+      control_beats[control_seen]   = result_beat;
+      control_seen                  = control_seen + 1;
+    end
+  end
+
+  // The sink stops 100 beats into the second packet. The control word after the third pulse then
+  // arrives while that pulse is in flight and the second packet is still being drained. The one
+  // between the first two pulses arrives while the first is in flight.
+  task automatic run_gain_timing();
+    int packets_before;
+    int control_first;
+
+    load_case(0, "gain_timing");
+    if (header_total[0] != 4 || packet_total[0] != 4)
+      report_error("the gain_timing case needs four pulses and one packet for each");
+    source_gap_percent = 0;
+    sink_mode          = SINK_ALWAYS;
+    packets_before     = packets_received;
+    control_first      = control_seen;
+    sink_stall_after   = sink_transfers + PACKET_BEATS + 100;
+    sink_stall_cycles  = TIMING_STALL;
+    start_traffic(0, 0, beat_total[0]);
+    expect_packets(0, 0, packet_total[0], 1'b0);
+    finish_test(2000);
+
+    // setup, between the pair, during the drain
+    if (control_seen - control_first != 3) begin
+      report_error($sformatf("%0d control words accepted, expected 3", control_seen - control_first));
+    end else begin
+      if (control_packets[control_first + 1] != packets_before || control_beats[control_first + 1] != 0)
+        report_error("the control word between the pair did not arrive while the first pulse was in flight");
+      else
+        $display("ros_tb: control word accepted while pulse 0 was in flight, before its packet");
+      if (control_packets[control_first + 2] != packets_before + 1 || control_beats[control_first + 2] == 0)
+        report_error($sformatf("the last control word arrived after %0d packets and %0d beats, not in the drain of packet 1",
+                               control_packets[control_first + 2] - packets_before, control_beats[control_first + 2]));
+      else
+        $display("ros_tb: control word accepted in the drain of packet 1 at beat %0d, pulse 2 in flight",
+                 control_beats[control_first + 2]);
+    end
+  endtask
 
-    case (test_name)
+  // rst_ddc_n alone, with P set and the stream idle, keeps P. A later rst_core_n during a pulse at
+  // that P returns it to 0 for the next pulse, which has no control word.
+  task automatic run_gain_reset();
+    load_case(0, "gain_keep");
+    load_case(1, "gain_restart");
+    if (header_total[0] != 2 || packet_total[0] != 2 || packet_total[1] != 1)
+      report_error("the gain_keep case needs two pulses and gain_restart one packet");
+    source_gap_percent = 0;
+    sink_mode          = SINK_ALWAYS;
+    sink_stall_cycles  = 0;
+    start_traffic(0, 0, header_index[0][1]);
+    expect_packets(0, 0, packet_total[0], 1'b0);
+
+    wait (!next_program && source_index >= source_end);
+    wait_core_cycles(100);
+    pulse_resets(1'b0, 0.0, 1'b1, random_fraction_ns(ddc_period), 0, header_index[0][1], beat_total[0]);
+    $display("ros_tb: rst_ddc_n pulsed with P set and the stream idle");
+    wait (!next_program && source_index >= source_end);
+    wait (expect_head == expect_tail);
+
+    // The case is replayed and cut while its first pulse is processed and the second header waits.
+    // Both are lost, long before the first packet could leave.
+    start_source(0, 0, beat_total[0]);
+    wait (source_index >= header_index[0][0] + 513);
+    wait_core_cycles(1000 + random_below(test_random, 4000));
+    pulse_resets(1'b1, random_fraction_ns(core_period), 1'b0, 0.0, 1, 0, beat_total[1]);
+    expect_packets(1, 0, packet_total[1], 1'b0);
+    $display("ros_tb: rst_core_n pulsed during a pulse at P set, %0d packets received", packets_received);
+    finish_test(2000);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Sequence
+  // ---------------------------------------------------------------------------
+
+  task automatic run_test(input string name);
+    case (name)
       "workload":     run_workload();
       "backpressure": play_case(stalled_case, 25, SINK_RANDOM, 2000);
       "lazy_sink":    run_lazy_sink();
@@ -933,11 +1046,37 @@
       "reset_core":   run_reset_core();
       "reset_ddc":    run_reset_ddc();
       "reset_both":   run_reset_both();
+      "gain_control": play_gain_case("gain_control");
+      "gain_timing":  run_gain_timing();
+      "gain_reset":   run_gain_reset();
+      "gain_scale": begin
+        play_gain_case("gain_scale");
+        play_gain_case("gain_headroom");
+      end
+      "gain_clip": begin
+        play_gain_case("gain_clip");
+        play_gain_case("gain_last");
+      end
       default: begin
-        report_error($sformatf("unknown test %s", test_name));
+        report_error($sformatf("unknown test %s", name));
         end_run();
       end
     endcase
+  endtask
+
+  initial begin : main
+    read_options();
+    fork
+      drive_core_clock();
+      drive_ddc_clock();
+      watchdog(4.0e6);
+    join_none
+
+    // first test, then the optional second
+    run_test(test_name);
+    if (then_name != "")
+      run_test(then_name);
+    end_run();
   end
 
 endmodule
