diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -119,8 +119,8 @@
 
 
 def run_frame(case, world, parameters, order, new_track, first=True):
-    for position, track_id in enumerate(order):
-        case.measure(track_id, world.measure(track_id, parameters), new_track, first and position == 0)
+    return [case.measure(track_id, world.measure(track_id, parameters), new_track, first and position == 0)
+            for position, track_id in enumerate(order)]
 
 
 def build_frame64():
@@ -394,9 +394,190 @@
             build_after_reset, build_cancel]
 
 
-def readme(cases):
+# ECO 1: the fault run in record bits 883:882
+ECO1_FOLDER = "eco1"
+FAR_DISPARITY = 1e6
+
+
+def record_of(case, track_id):
+    return case.bank.records[track_id % PARTITIONS][track_id // PARTITIONS]
+
+
+def expect_outcomes(case, label, results, outcomes):
+    """Checks (cause, valid, init) of results, so that a case keeps the meaning it was built for."""
+    got = [(result.cause, result.valid, result.init) for result in results]
+    assert got == outcomes, f"{case.name}: {label} gave {got}, built for {outcomes}"
+
+
+def run_sequences(case, sequences):
+    """Steps several tracks' sequences in turn, one measurement of each track at a time."""
+    results = {track_id: [] for track_id in sequences}
+    position = 0
+    while any(position < len(steps) for steps in sequences.values()):
+        for track_id, steps in sequences.items():
+            if position < len(steps):
+                values, new_track = steps[position]
+                results[track_id].append(case.measure(track_id, values, new_track))
+        position += 1
+    return results
+
+
+def build_eco1_faults():
+    case = Case(f"{ECO1_FOLDER}/faults", "fault runs of tracks behind the camera and of non-finite measurements, through the store "
+                                         "and the bypass, a new track on a run of 2, three frames of a NaN rotation, and three "
+                                         "frames each of a NaN noise term and an infinite camera term")
+    good = scene.default_parameters()
+    good_words = [fp32.from_float(value) for value in good]
+    nan_rotation, nan_noise, infinite_camera = (list(good_words) for _ in range(3))
+    for name in PARAMETER_NAMES[:9]:
+        nan_rotation[PARAMETER_NAMES.index(name)] = fp32.CANONICAL_NAN
+    nan_noise[PARAMETER_NAMES.index("r_u")] = fp32.CANONICAL_NAN
+    infinite_camera[PARAMETER_NAMES.index("cx")] = fp32.POSITIVE_INFINITY
+    good_index, rotation_index, noise_index, camera_index = (
+        case.add_parameters(words) for words in (good_words, nan_rotation, nan_noise, infinite_camera))
+    nan = fp32.CANONICAL_NAN
+    infinity = fp32.POSITIVE_INFINITY
+
+    # one healthy track in every partition, the scenario tracks on partition 0 and one more on partition 1
+    healthy = list(range(PARTITIONS))
+    dropped, recovering, consecutive, renewed, kept, partial = 8, 16, 24, 32, 40, 9
+    world = Scene(11, healthy + [dropped, recovering, consecutive, renewed, kept, partial])
+    case.commit(good_index)
+    case.wait_copy()
+
+    def measured(track_id):
+        return world.measure(track_id, good)
+
+    def far(track_id):
+        u, v, _ = measured(track_id)
+        return [u, v, FAR_DISPARITY]
+
+    # new tracks, at a far disparity where the first prediction is to put the track behind the camera
+    run_frame(case, world, good, healthy, True)
+    for track_id in (dropped, renewed, kept):
+        case.measure(track_id, far(track_id), True)
+    for track_id in (recovering, partial):
+        case.measure(track_id, measured(track_id), True)
+
+    # consecutive slots of one track, so that each read takes the record through the write-back bypass
+    u, v, d = measured(consecutive)
+    steps = [case.measure(consecutive, far(consecutive), True)]
+    steps += [case.measure(consecutive, [u, v, d]) for _ in range(4)]
+    expect_outcomes(case, "consecutive track", steps, [(0, 1, 1), (4, 1, 0), (4, 1, 0), (4, 0, 0), (0, 1, 1)])
+
+    # fault runs through the store, the tracks taking turns on partition 0
+    u, v, d = measured(recovering)
+    sequences = {
+        dropped: [(measured(dropped), False)] * 4,
+        recovering: [([nan, v, d], False), ([u, v, infinity], False), ([u, v, d], False)] + [([nan, v, d], False)] * 3,
+        renewed: [(far(renewed), False)] * 2 + [(far(renewed), True)] + [(far(renewed), False)] * 3,
+        kept: [(far(kept), False)] * 2,
+    }
+    results = run_sequences(case, sequences)
+    expect_outcomes(case, "dropped track", results[dropped], [(4, 1, 0), (4, 1, 0), (4, 0, 0), (0, 1, 1)])
+    expect_outcomes(case, "recovering track", results[recovering],
+                    [(6, 1, 0), (6, 1, 0), (0, 1, 0), (6, 1, 0), (6, 1, 0), (6, 0, 0)])
+    expect_outcomes(case, "renewed track", results[renewed],
+                    [(4, 1, 0), (4, 1, 0), (0, 1, 1), (4, 1, 0), (4, 1, 0), (4, 0, 0)])
+    expect_outcomes(case, "kept track", results[kept], [(4, 1, 0), (4, 1, 0)])
+
+    # three frames of a NaN rotation keep every run, and the finite set resumes from the stored records
+    stored = {track_id: record_of(case, track_id).words for track_id in healthy}
+    case.commit(rotation_index)
+    for frame in range(3):
+        world.advance(good)
+        run_frame(case, world, good, healthy + [kept], False)
+    assert all(record_of(case, track_id).words == stored[track_id] for track_id in healthy), \
+        "a NaN rotation changed a record"
+    assert record_of(case, kept).run == 2
+    case.commit(good_index)
+    world.advance(good)
+    resumed = run_frame(case, world, good, healthy + [kept], False)
+    expect_outcomes(case, "frame after the NaN rotation", resumed, [(0, 1, 0)] * len(healthy) + [(4, 0, 0)])
+
+    # three frames under a NaN noise term drop every track measured in all three, then an infinite camera term
+    for index, cause in ((noise_index, 5), (camera_index, 6)):
+        case.commit(index)
+        frames = []
+        for frame in range(3):
+            world.advance(good)
+            order = healthy + ([partial] if index == noise_index and frame != 1 else [])
+            frames.append(run_frame(case, world, good, order, False))
+        expect_outcomes(case, f"healthy tracks under cause {cause}",
+                        [result for results in frames for result in results[:len(healthy)]],
+                        [(cause, 1, 0)] * 2 * len(healthy) + [(cause, 0, 0)] * len(healthy))
+        if index == noise_index:
+            expect_outcomes(case, "partial track", [frames[0][-1], frames[2][-1]], [(cause, 1, 0)] * 2)
+        case.commit(good_index)
+        world.advance(good)
+        order = healthy + ([partial] if index == noise_index else [])
+        after = run_frame(case, world, good, order, False)
+        expect_outcomes(case, "frame after the broken set", after,
+                        [(0, 1, 1)] * len(healthy) + [(0, 1, 0)] * (len(order) - len(healthy)))
+    case.wait_results()
+    return case
+
+
+# tracks behind the camera on partition 0 and with NaN measurements on partition 2, fault runs 1 and 2
+RESET_BEHIND = [8, 16]
+RESET_NAN = [10, 18]
+
+
+def reset_sequences(case, seed, new_track, faults):
+    """A first measurement of each reset track and then its faults, faults[k] for the k-th track of each list."""
+    parameters = scene.default_parameters()
+    case.commit(case.add_parameters(parameters))
+    case.wait_copy()
+    world = Scene(seed, RESET_BEHIND + RESET_NAN)
+    sequences = {}
+    for tracks, cause in ((RESET_BEHIND, 4), (RESET_NAN, 6)):
+        for track_id, count in zip(tracks, faults):
+            u, v, d = world.measure(track_id, parameters)
+            if cause == 4:
+                first, fault = [u, v, FAR_DISPARITY], [u, v, FAR_DISPARITY]
+            else:
+                first, fault = [u, v, d], [fp32.CANONICAL_NAN, v, d]
+            sequences[track_id] = [(first, new_track)] + [(fault, False)] * count
+    return run_sequences(case, sequences)
+
+
+def build_eco1_reset_before():
+    case = Case(f"{ECO1_FOLDER}/reset_before",
+                "tracks left with fault runs of 1 and 2 on partitions 0 and 2, ahead of a core reset")
+    results = reset_sequences(case, 12, True, [1, 2])
+    for track_id, steps in results.items():
+        cause = 4 if track_id in RESET_BEHIND else 6
+        expect_outcomes(case, f"track {track_id}", steps, [(0, 1, 1)] + [(cause, 1, 0)] * (len(steps) - 1))
+        assert record_of(case, track_id).run == len(steps) - 1
+    case.wait_results()
+    return case
+
+
+def build_eco1_reset_after():
+    case = Case(f"{ECO1_FOLDER}/reset_after", "the tracks of reset_before from the cleared records, without the new-track bit, "
+                                              "and three faults of each")
+    results = reset_sequences(case, 13, False, [3, 3])
+    for track_id, steps in results.items():
+        cause = 4 if track_id in RESET_BEHIND else 6
+        expect_outcomes(case, f"track {track_id}", steps, [(0, 1, 1), (cause, 1, 0), (cause, 1, 0), (cause, 0, 0)])
+    case.wait_results()
+    return case
+
+
+ECO1_BUILDERS = [build_eco1_faults, build_eco1_reset_before, build_eco1_reset_after]
+
+
+def case_table(cases):
     width = max(len(case.name) for case in cases) + 4
     rule = "=" * width + "  " + "=" * 100
+    lines = [rule, "case".ljust(width) + "  " + "contents", rule]
+    for case in cases:
+        counts = f" ({case.measurements} measurements)"
+        lines.append(f"``{case.name}``".ljust(width) + "  " + case.description + counts)
+    return lines + [rule, ""]
+
+
+def readme(cases):
     lines = [
         "Test cases",
         "==========",
@@ -406,25 +587,34 @@
         "``stim.hex``, ``params.hex``, ``expect.hex`` and ``info.txt``. Every case starts from a reset bank, so its",
         "first steps are a commit and a wait for the copy.",
         "",
-        rule,
-        "case".ljust(width) + "  " + "contents",
-        rule,
     ]
-    for case in cases:
-        counts = f" ({case.measurements} measurements)"
-        lines.append(f"``{case.name}``".ljust(width) + "  " + case.description + counts)
-    lines += [rule, ""]
-    return "\n".join(lines)
+    return "\n".join(lines + case_table(cases))
+
+
+def eco1_readme(cases):
+    lines = [
+        "ECO 1 cases",
+        "===========",
+        "",
+        "These cases hold the fault run of ECO 1 (release 1.1). They are written by the reference model with the",
+        "patches of ``eco/eco1`` applied, which also writes the released cases, unchanged, and ``make eco1-cases-check``",
+        "compares both with the committed files. The folders have the format of the released cases and start from a",
+        "reset bank.",
+        "",
+    ]
+    return "\n".join(lines + case_table(cases))
 
 
 def generate():
     cases = [builder() for builder in BUILDERS]
+    eco1_cases = [builder() for builder in ECO1_BUILDERS]
     files = {}
-    for case in cases:
+    for case in cases + eco1_cases:
         for name, text in case.files().items():
             files[os.path.join(case.name, name)] = text
     files["README.rst"] = readme(cases)
-    return cases, files
+    files[os.path.join(ECO1_FOLDER, "README.rst")] = eco1_readme(eco1_cases)
+    return cases + eco1_cases, files
 
 
 def main():
diff -ruN a/model/ekf_program.py b/model/ekf_program.py
--- a/model/ekf_program.py
+++ b/model/ekf_program.py
@@ -25,6 +25,7 @@
 }
 
 AGE_LIMIT = 0xFFFF
+FAULT_RUN_LIMIT = 3
 
 CAUSE_NONE = 0
 CAUSE_INIT_DISPARITY = 1
@@ -238,24 +239,25 @@
 }
 
 
-def _outcome(words, age, valid, fault):
-    return {"words": dict(zip(RECORD_WORDS, words)), "age": age, "valid": valid, "fault": fault}
+def _outcome(words, age, valid, fault, run):
+    return {"words": dict(zip(RECORD_WORDS, words)), "age": age, "valid": valid, "fault": fault, "run": run}
 
 
-EMPTY = _outcome(["zero"] * len(RECORD_WORDS), "zero", 0, 0)
+EMPTY = _outcome(["zero"] * len(RECORD_WORDS), "zero", 0, 0, "zero")
 
+# an update whose fault run reaches FAULT_RUN_LIMIT writes its record with valid 0
 WRITE_BACK = {
     "init": {
-        CAUSE_NONE: _outcome(INIT_WORDS, "zero", 1, 0),
+        CAUSE_NONE: _outcome(INIT_WORDS, "zero", 1, 0, "zero"),
         CAUSE_INIT_DISPARITY: EMPTY,
         CAUSE_INIT_NONFINITE: EMPTY,
     },
     "update": {
-        CAUSE_NONE: _outcome(UPDATED_WORDS, "increment", 1, 0),
-        CAUSE_PREDICT_NONFINITE: _outcome(RECORD_WORDS, "increment", 1, 1),
-        CAUSE_DEPTH: _outcome(PREDICTED_WORDS, "increment", 1, 1),
-        CAUSE_DETERMINANT: _outcome(PREDICTED_WORDS, "increment", 1, 1),
-        CAUSE_UPDATE_NONFINITE: _outcome(PREDICTED_WORDS, "increment", 1, 1),
+        CAUSE_NONE: _outcome(UPDATED_WORDS, "increment", 1, 0, "zero"),
+        CAUSE_PREDICT_NONFINITE: _outcome(RECORD_WORDS, "increment", 1, 1, "keep"),
+        CAUSE_DEPTH: _outcome(PREDICTED_WORDS, "increment", 1, 1, "increment"),
+        CAUSE_DETERMINANT: _outcome(PREDICTED_WORDS, "increment", 1, 1, "increment"),
+        CAUSE_UPDATE_NONFINITE: _outcome(PREDICTED_WORDS, "increment", 1, 1, "increment"),
     },
 }
 
@@ -266,11 +268,12 @@
 
 
 class Record:
-    def __init__(self, words=None, age=0, valid=0, fault=0):
+    def __init__(self, words=None, age=0, valid=0, fault=0, run=0):
         self.words = list(words) if words is not None else [0] * len(RECORD_WORDS)
         self.age = age
         self.valid = valid
         self.fault = fault
+        self.run = run
 
     def pack(self):
         value = 0
@@ -279,12 +282,13 @@
         value |= self.age << 864
         value |= self.valid << 880
         value |= self.fault << 881
+        value |= self.run << 882
         return value
 
     @classmethod
     def unpack(cls, value):
         words = [(value >> (32 * k)) & 0xFFFFFFFF for k in range(len(RECORD_WORDS))]
-        return cls(words, (value >> 864) & 0xFFFF, (value >> 880) & 1, (value >> 881) & 1)
+        return cls(words, (value >> 864) & 0xFFFF, (value >> 880) & 1, (value >> 881) & 1, (value >> 882) & 3)
 
     def __eq__(self, other):
         return self.pack() == other.pack()
@@ -351,7 +355,9 @@
     outcome = WRITE_BACK[program][cause]
     words = [values[outcome["words"][name]] for name in RECORD_WORDS]
     age = 0 if outcome["age"] == "zero" else min(record.age + 1, AGE_LIMIT)
-    written = Record(words, age, outcome["valid"], outcome["fault"])
+    run = {"zero": 0, "keep": record.run, "increment": record.run + 1}[outcome["run"]]
+    valid = 0 if run == FAULT_RUN_LIMIT else outcome["valid"]
+    written = Record(words, age, valid, outcome["fault"], run)
     result = Result(words[:6], age, written.valid, int(program == "init"), cause)
     return written, result
 
@@ -498,6 +504,38 @@
     return failures
 
 
+def _fault_run_case():
+    f = fp32.from_float
+    parameters = dict.fromkeys(PARAMETER_NAMES, 0)
+    parameters.update({
+        "r00": f(1.0), "r11": f(1.0), "r22": f(1.0), "dt": f(0.25),
+        "fx": f(1024.0), "fy": f(1024.0), "cx": f(640.0), "cy": f(360.0), "fb": f(96.0),
+        "r_u": f(1.0), "r_v": f(1.0), "r_d": f(1.0),
+    })
+    good = [parameters[name] for name in PARAMETER_NAMES]
+    broken = [fp32.CANONICAL_NAN if name == "dt" else parameters[name] for name in PARAMETER_NAMES]
+    measurement = [f(640.0), f(360.0), f(8.0)]
+
+    # a track behind the camera, two depth faults, a prediction fault, then the depth fault that drops it
+    words = [0] * len(RECORD_WORDS)
+    words[RECORD_WORDS.index("x2")] = f(-1.0)
+    record = Record(words, 7, 1, 0)
+    expected = [(good, 4, 8, 1, 1), (good, 4, 9, 1, 2), (broken, 3, 10, 1, 2), (good, 4, 11, 0, 3)]
+    failures = []
+    for parameter_words, cause, age, valid, run in expected:
+        record, result = step(record, measurement, parameter_words, False)
+        if (result.cause, record.age, record.valid, record.fault, record.run) != (cause, age, valid, 1, run):
+            failures.append(f"fault run: cause {result.cause}, age {record.age}, valid {record.valid}, run {record.run}")
+    if record.words[RECORD_WORDS.index("x2")] != f(-1.0):
+        failures.append("fault run: dropped record does not hold the predicted depth")
+
+    # the next measurement initializes the dropped track
+    record, result = step(record, [f(896.0), f(232.0), f(8.0)], good, False)
+    if (result.init, record.valid, record.run) != (1, 1, 0):
+        failures.append("fault run: dropped track not initialized")
+    return failures
+
+
 def _agreement_case():
     from model import scene
 
@@ -539,7 +577,7 @@
         counts = operation_counts(name)
         print(f"{name}: {counts['fma']} fma, {counts['recip']} recip")
 
-    failures = _hand_case()
+    failures = _hand_case() + _fault_run_case()
     for failure in failures:
         print("FAIL", failure)
     worst = _agreement_case()
