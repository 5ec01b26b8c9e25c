--- a/model/eudora_sch_model.py
+++ b/model/eudora_sch_model.py
@@ -18,6 +18,9 @@
 
 READ, PROGRAM, ERASE, RESERVED = 0, 1, 2, 3
 CLASS_BASE = {READ: 0, RESERVED: 2, PROGRAM: 4, ERASE: 6}
+READ_CLASSES = (0, 1)
+PROGRAM_CLASSES = (4, 5)
+SUSPEND_CLASS, RESUME_CLASS = 2, 3
 
 REGISTER_RESET = {
     "TICK_DIV": 80,
@@ -132,6 +135,7 @@
     prediction: int
     now: int
     warning: int = None
+    suspended: bool = False
 
     @property
     def word(self):
@@ -162,6 +166,7 @@
         self.miss_queue = deque()
         self.dispatched = []
         self.late = False
+        self.programming = [False] * DIES
         self.counters = dict.fromkeys(
             ["accepted", "dispatched", "misses", "completions", "parked"], 0)
         self.sweep()
@@ -197,6 +202,15 @@
     def latency(self, command):
         return self.lat[command.die][command.latency_class]
 
+    def suspends(self, command):
+        """True for a read to a die whose program flag is set."""
+        return command.latency_class in READ_CLASSES and self.programming[command.die]
+
+    def suspension(self, command):
+        entries = self.lat[command.die]
+        return (entries[SUSPEND_CLASS] + self.latency(command) + entries[RESUME_CLASS]
+                + self.transfer(command))
+
     # Admission
 
     def can_accept(self):
@@ -329,11 +343,20 @@
         channel = command.channel
         self.credit[channel] -= 1
         die = command.die
-        prediction = wrap32(serial_max(self.now, self.bu[die])
-                            + self.latency(command) + self.transfer(command))
-        self.bu[die] = prediction
-        self.vt[die] = serial_max(self.vt[die], prediction)
-        item = Dispatch(command, prediction, self.now)
+        suspended = self.suspends(command)
+        starts_now = not later(self.bu[die], self.now)
+        if suspended:
+            addend = self.suspension(command)
+            prediction = wrap32(self.now + addend)
+            self.bu[die] = wrap32(serial_max(self.now, self.bu[die]) + addend)
+        else:
+            prediction = wrap32(serial_max(self.now, self.bu[die])
+                                + self.latency(command) + self.transfer(command))
+            self.bu[die] = prediction
+        self.vt[die] = serial_max(self.vt[die], self.bu[die])
+        if command.latency_class in PROGRAM_CLASSES and starts_now:
+            self.programming[die] = True
+        item = Dispatch(command, prediction, self.now, suspended=suspended)
         lateness = signed32(prediction - command.deadline)
         if lateness > self.registers["MISS_THRESHOLD"]:
             item.warning = miss_word(command.tag, lateness)
@@ -353,8 +376,14 @@
         correction = (actual & 0x3F_FFFF) - self.lat[die][latency_class_]
         self.bu[die] = serial_max(self.now, wrap32(self.bu[die] + correction))
         self.vt[die] = serial_max(self.now, wrap32(self.vt[die] + correction))
+        if latency_class_ in PROGRAM_CLASSES:
+            self.programming[die] = False
         self.counters["completions"] += 1
 
+    def die_window(self, die):
+        """DIE_VT, DIE_BUSY and DIE_FLAG bit 0 of one die."""
+        return self.vt[die], self.bu[die], self.programming[die]
+
     def scrub(self, die):
         self.vt[die] = scrub_time(self.vt[die], self.now)
         self.bu[die] = scrub_time(self.bu[die], self.now)
--- /dev/null
+++ b/tests/test_suspend_model.py
@@ -0,0 +1,454 @@
+import sys
+from pathlib import Path
+
+import pytest
+
+sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
+
+from eudora_sch_model import (  # noqa: E402
+    ERASE, PROGRAM, PROGRAM_CLASSES, READ, RESERVED, RESUME_CLASS, SUSPEND_CLASS,
+    Command, Scheduler, miss_word, serial_max, wrap32,
+)
+
+READ_LATENCY = 600
+TLC_READ_LATENCY = 900
+PROGRAM_LATENCY = 10_000
+ERASE_LATENCY = 30_000
+SUSPEND = 30
+RESUME = 20
+SUSPENDED_READ = SUSPEND + READ_LATENCY + RESUME
+TIE = 1 << 31
+
+
+def read(tag, die, deadline, size=0, page=0):
+    return Command(deadline=deadline, tag=tag, die=die, operation=READ, page=page, size=size)
+
+
+def program(tag, die, deadline, page=0):
+    return Command(deadline=deadline, tag=tag, die=die, operation=PROGRAM, page=page)
+
+
+def erase(tag, die, deadline):
+    return Command(deadline=deadline, tag=tag, die=die, operation=ERASE)
+
+
+def die_of(channel, unit=0):
+    return channel * 8 + unit
+
+
+def suspend_tables(model, die):
+    model.write_latency(die, 0, READ_LATENCY)
+    model.write_latency(die, 1, TLC_READ_LATENCY)
+    model.write_latency(die, SUSPEND_CLASS, SUSPEND)
+    model.write_latency(die, RESUME_CLASS, RESUME)
+    model.write_latency(die, 4, PROGRAM_LATENCY)
+    model.write_latency(die, 5, PROGRAM_LATENCY)
+    model.write_latency(die, 6, ERASE_LATENCY)
+    model.write_latency(die, 7, ERASE_LATENCY)
+
+
+def idle_die(now=1_000, die=die_of(3)):
+    model = Scheduler()
+    model.set_now(now)
+    model.vt[die] = model.bu[die] = now
+    suspend_tables(model, die)
+    return model, die
+
+
+def programming_die(now=1_000, die=die_of(3)):
+    """One program dispatched at now on an idle die, so busy until now + 10,000."""
+    model, die = idle_die(now, die)
+    model.accept(program(100, die, now + 50_000))
+    model.run()
+    return model, die
+
+
+# FLAG SET AND CLEAR
+
+def test_program_flag_is_set_at_dispatch_not_at_accept():
+    model = Scheduler()
+    die = die_of(3)
+    suspend_tables(model, die)
+    model.accept(program(1, die, 50_000))
+    assert not any(model.programming)
+    (item,) = model.run()
+    assert not item.suspended
+    assert model.programming[die]
+    assert sum(model.programming) == 1
+
+
+@pytest.mark.parametrize("offset, sets", [
+    (0, True), (-1, True), (-5_000, True), (TIE, True),
+    (1, False), (5_000, False), (TIE - 1, False),
+])
+def test_program_sets_the_flag_only_when_it_starts_at_once(offset, sets):
+    model, die = idle_die()
+    model.bu[die] = wrap32(1_000 + offset)
+    model.accept(program(1, die, 50_000))
+    (item,) = model.run()
+    assert model.programming[die] == sets
+    if sets:
+        assert item.prediction == 1_000 + PROGRAM_LATENCY
+
+
+def test_program_queued_behind_an_erase_leaves_the_flag_clear():
+    model, die = idle_die()
+    model.accept(erase(1, die, 40_000))
+    model.accept(program(2, die, 45_000))
+    first, second = model.run()
+    assert (first.command.tag, second.command.tag) == (1, 2)
+    assert model.bu[die] == 1_000 + ERASE_LATENCY + PROGRAM_LATENCY
+    assert not model.programming[die]
+    model.set_now(1_500)
+    model.accept(read(3, die, 5_000))
+    (item,) = model.run()
+    assert not item.suspended
+    assert item.prediction == 41_000 + READ_LATENCY
+    assert item.warning == miss_word(3, 41_600 - 5_000)
+
+
+def test_program_queued_behind_a_read_leaves_the_flag_clear():
+    model, die = idle_die()
+    model.accept(read(1, die, 2_000, page=1))
+    model.accept(program(2, die, 3_000))
+    model.accept(read(3, die, 4_000))
+    first, second, third = model.run()
+    assert [item.command.tag for item in (first, second, third)] == [1, 2, 3]
+    assert first.prediction == 1_000 + TLC_READ_LATENCY
+    assert not model.programming[die]
+    assert not third.suspended
+    assert third.prediction == 1_900 + PROGRAM_LATENCY + READ_LATENCY
+
+
+def test_second_program_leaves_a_set_flag_set():
+    model, die = programming_die()
+    model.accept(program(1, die, 60_000, page=1))
+    model.run()
+    assert model.bu[die] == 21_000
+    assert model.programming[die]
+
+
+@pytest.mark.parametrize("completion_class", range(8))
+def test_only_a_program_completion_clears_the_flag(completion_class):
+    model, die = programming_die()
+    model.complete(die, completion_class, 100)
+    assert model.programming[die] == (completion_class not in PROGRAM_CLASSES)
+
+
+def test_program_completion_on_another_die_leaves_the_flag():
+    model, die = programming_die()
+    model.complete(die + 1, 4, PROGRAM_LATENCY)
+    model.complete(die_of(9), 5, PROGRAM_LATENCY)
+    assert model.programming[die]
+
+
+def test_first_of_two_program_completions_clears_the_flag():
+    model, die = programming_die()
+    model.accept(program(1, die, 60_000, page=1))
+    model.run()
+    model.complete(die, 4, PROGRAM_LATENCY)
+    assert not model.programming[die]
+    model.accept(read(2, die, 100_000))
+    (item,) = model.run()
+    assert not item.suspended
+    assert item.prediction == 21_000 + READ_LATENCY
+
+
+def test_scrub_leaves_the_flag():
+    model, die = programming_die()
+    model.set_now(11_000 + (1 << 30) + 5_000)
+    model.scrub_all()
+    assert model.bu[die] == model.now
+    assert model.programming[die]
+    model.accept(read(1, die, model.now + 100_000))
+    (item,) = model.run()
+    assert item.suspended
+    assert item.prediction == model.now + SUSPENDED_READ
+
+
+def test_reset_clears_every_flag_and_the_sweep_fills_suspend_and_resume():
+    model, die = programming_die()
+    model.reset()
+    assert not any(model.programming)
+    assert model.lat[die][SUSPEND_CLASS] == model.lat[die][RESUME_CLASS] == 100
+    model.accept(read(1, die, 100_000))
+    (item,) = model.run()
+    assert not item.suspended
+
+
+# SUSPENDED READS
+
+def test_read_during_program_is_predicted_as_suspend_read_resume():
+    model, die = programming_die()
+    assert model.bu[die] == 11_000
+    model.rate[3] = 2
+    model.advance(500)
+    model.accept(read(1, die, 100_000, size=4))
+    assert model.vt[die] == 11_000 + READ_LATENCY + 8
+    (item,) = model.run()
+    addend = SUSPENDED_READ + 8
+    assert item.suspended
+    assert item.prediction == 1_500 + addend
+    assert model.bu[die] == model.vt[die] == 11_000 + addend
+    assert model.programming[die]
+
+
+def test_tlc_read_suspends_with_its_own_read_entry():
+    model, die = programming_die()
+    model.accept(read(1, die, 100_000, page=1))
+    (item,) = model.run()
+    assert item.prediction == 1_000 + SUSPEND + TLC_READ_LATENCY + RESUME
+
+
+def test_suspended_read_on_an_overdue_program_starts_from_now():
+    model, die = programming_die()
+    model.set_now(20_000)
+    model.accept(read(1, die, 100_000))
+    (item,) = model.run()
+    assert item.suspended
+    assert item.prediction == model.bu[die] == 20_000 + SUSPENDED_READ
+
+
+def test_suspended_read_wraps_with_the_time():
+    now = 0xFFFF_FF00
+    model, die = programming_die(now=now)
+    model.accept(read(1, die, now + 100_000))
+    (item,) = model.run()
+    assert item.prediction == wrap32(now + SUSPENDED_READ)
+    assert model.bu[die] == wrap32(now + PROGRAM_LATENCY + SUSPENDED_READ)
+
+
+@pytest.mark.parametrize("entry, size, rate, addend", [
+    (0x8000, 0, 1, 0x1_8000),
+    (0x8000, 128, 255, 0x1_FF80),
+    (0xFFFF, 255, 255, 0x3_FDFE),
+])
+def test_suspended_read_sum_carries_past_16_bits(entry, size, rate, addend):
+    now = 0xFFFF_0000
+    model, die = programming_die(now=now)
+    for latency_class_ in (0, SUSPEND_CLASS, RESUME_CLASS):
+        model.write_latency(die, latency_class_, entry)
+    model.rate[3] = rate
+    model.accept(read(1, die, now + 1_000_000, size=size))
+    (item,) = model.run()
+    assert item.suspended
+    assert item.prediction == wrap32(now + addend)
+    assert model.bu[die] == wrap32(now + PROGRAM_LATENCY + addend)
+
+
+def test_read_without_program_is_predicted_as_before():
+    model = Scheduler()
+    die = die_of(3)
+    suspend_tables(model, die)
+    model.bu[die] = 4_000
+    model.accept(read(1, die, 100_000))
+    (item,) = model.run()
+    assert not item.suspended
+    assert item.prediction == model.bu[die] == 4_000 + READ_LATENCY
+
+
+def test_program_completion_corrects_as_before_and_ends_suspension():
+    model, die = programming_die()
+    model.set_now(5_000)
+    model.complete(die, 4, 7_000)
+    assert (model.bu[die], model.vt[die]) == (8_000, 8_000)
+    assert not model.programming[die]
+    model.accept(read(1, die, 100_000))
+    (item,) = model.run()
+    assert not item.suspended
+    assert item.prediction == 8_000 + READ_LATENCY
+
+
+def test_reads_after_the_first_in_one_program_are_a_lower_bound():
+    model, die = programming_die()
+    model.rate[3] = 1
+    model.accept(read(1, die, 1_690, size=5))
+    model.accept(read(2, die, 1_700, size=9))
+    first, second = model.run()
+    assert (first.command.tag, second.command.tag) == (1, 2)
+    assert first.suspended and second.suspended
+    assert first.prediction == 1_000 + SUSPENDED_READ + 5
+    assert second.prediction == 1_000 + SUSPENDED_READ + 9
+    assert model.bu[die] == 11_000 + 2 * SUSPENDED_READ + 14
+    earliest_end = first.prediction - RESUME + READ_LATENCY + 9
+    assert second.prediction < earliest_end
+    assert first.warning is None and second.warning is None
+
+
+@pytest.mark.parametrize("program_first", [True, False])
+def test_program_and_read_to_one_die_apply_in_dispatch_order(program_first):
+    model, die = idle_die()
+    model.accept(program(1, die, 5_000 if program_first else 6_000))
+    model.accept(read(2, die, 5_500))
+    out = model.run()
+    tags = [item.command.tag for item in out]
+    predictions = {item.command.tag: item.prediction for item in out}
+    if program_first:
+        assert tags == [1, 2]
+        assert out[1].suspended
+        assert predictions == {1: 11_000, 2: 1_000 + SUSPENDED_READ}
+        assert model.bu[die] == 11_000 + SUSPENDED_READ
+        assert model.programming[die]
+    else:
+        assert tags == [2, 1]
+        assert not out[0].suspended
+        assert predictions == {2: 1_600, 1: 1_600 + PROGRAM_LATENCY}
+        assert model.bu[die] == 11_600
+        assert not model.programming[die]
+
+
+@pytest.mark.parametrize("completion_first", [True, False])
+def test_read_and_program_completion_in_either_order(completion_first):
+    model, die = programming_die()
+    model.set_now(5_000)
+    model.accept(read(1, die, 100_000))
+    assert model.vt[die] == 11_600
+    if completion_first:
+        model.complete(die, 4, 3_500)
+        assert (model.bu[die], model.vt[die]) == (5_000, 5_100)
+        (item,) = model.run()
+        assert not item.suspended
+        assert item.prediction == 5_600
+        assert (model.bu[die], model.vt[die]) == (5_600, 5_600)
+    else:
+        (item,) = model.run()
+        assert item.suspended
+        assert item.prediction == 5_650
+        assert (model.bu[die], model.vt[die]) == (11_650, 11_650)
+        model.complete(die, 4, 3_500)
+        assert (model.bu[die], model.vt[die]) == (5_150, 5_150)
+    assert not model.programming[die]
+
+
+def test_suspended_read_warning_counts_suspend_and_resume():
+    model, die = programming_die()
+    deadline = 1_000 + SUSPENDED_READ - 10
+    model.accept(read(1, die, deadline))
+    model.accept(read(2, die, deadline + 50))
+    first, second = model.run()
+    assert first.warning == miss_word(1, 10)
+    assert second.warning is None
+    assert model.counters["misses"] == 1
+
+
+def test_parked_read_takes_the_flag_at_its_actual_dispatch():
+    model, die = idle_die()
+    model.write_credit(3, 1)
+    model.accept(program(1, die, 5_000))
+    model.accept(read(2, die, 6_000))
+    (item,) = model.run()
+    assert item.command.tag == 1 and model.parked_count == 1
+    model.set_now(4_000)
+    model.complete(die, 4, PROGRAM_LATENCY)
+    model.return_credit(3)
+    (item,) = model.run()
+    assert not item.suspended
+    assert item.prediction == 11_000 + READ_LATENCY
+
+
+def test_reserved_operation_uses_the_spare_entries_and_never_suspends():
+    model, die = programming_die()
+    for tag, page in ((1, 0), (2, 1)):
+        model.accept(Command(deadline=60_000 + tag, tag=tag, die=die, operation=RESERVED, page=page))
+    first, second = model.run()
+    assert not first.suspended and not second.suspended
+    assert first.prediction == 11_000 + SUSPEND
+    assert second.prediction == 11_000 + SUSPEND + RESUME
+    other = die_of(5)
+    model.accept(Command(deadline=70_000, tag=3, die=other, operation=RESERVED))
+    model.run()
+    assert not model.programming[other]
+    assert model.programming[die]
+
+
+def test_erase_in_flight_does_not_suspend_reads():
+    model, die = idle_die(now=0)
+    model.accept(erase(1, die, 5_000))
+    model.accept(read(2, die, 6_000))
+    first, second = model.run()
+    assert not any(model.programming)
+    assert not second.suspended
+    assert second.prediction == ERASE_LATENCY + READ_LATENCY
+
+
+# DIE WINDOW
+
+def test_die_window_returns_the_flag_with_the_times():
+    model, die = idle_die()
+    assert model.die_window(die) == (1_000, 1_000, False)
+    model.accept(program(1, die, 50_000))
+    model.run()
+    assert model.die_window(die) == (11_000, 11_000, True)
+    model.complete(die, 4, PROGRAM_LATENCY)
+    assert model.die_window(die) == (11_000, 11_000, False)
+
+
+def test_lost_program_completion_shows_in_the_window_until_a_program_completion():
+    model, die = programming_die()
+    model.set_now(40_000)
+    model.accept(erase(1, die, 80_000))
+    model.run()
+    assert model.bu[die] == 70_000
+    model.set_now(40_100)
+    model.accept(read(2, die, 45_000))
+    (item,) = model.run()
+    assert item.suspended and item.warning is None
+    assert item.prediction == 40_100 + SUSPENDED_READ
+    assert model.die_window(die) == (70_650, 70_650, True)
+
+    model.complete(die, 6, ERASE_LATENCY)
+    assert model.die_window(die)[2]
+
+    model.complete(die, 4, PROGRAM_LATENCY)
+    assert model.die_window(die) == (70_650, 70_650, False)
+    model.accept(read(3, die, 45_000))
+    (item,) = model.run()
+    assert not item.suspended
+    assert item.prediction == 70_650 + READ_LATENCY
+    assert item.warning == miss_word(3, 70_650 + READ_LATENCY - 45_000)
+
+
+def test_lost_program_completion_is_cleared_by_reset():
+    model, die = programming_die()
+    model.set_now(40_000)
+    assert model.die_window(die)[2]
+    model.reset()
+    assert model.die_window(die) == (0, 0, False)
+
+
+# TIES AT 2^31
+
+def test_serial_max_takes_the_first_operand_at_a_tie():
+    assert serial_max(1_000, 1_000 + TIE) == 1_000
+    assert serial_max(1_000 + TIE, 1_000) == 1_000 + TIE
+    assert serial_max(1_000, 1_001) == serial_max(1_001, 1_000) == 1_001
+    assert serial_max(0xFFFF_FFF0, 0x10) == serial_max(0x10, 0xFFFF_FFF0) == 0x10
+
+
+def test_suspended_read_at_a_tie_starts_from_now():
+    model, die = programming_die()
+    model.bu[die] = 1_000 + TIE
+    model.accept(read(1, die, 100_000))
+    (item,) = model.run()
+    assert item.suspended
+    assert item.prediction == model.bu[die] == 1_000 + SUSPENDED_READ
+
+
+def test_intake_and_completion_at_a_tie_take_now():
+    model, die = idle_die()
+    model.vt[die] = 1_000 + TIE
+    model.accept(read(1, die, 100_000))
+    assert model.vt[die] == 1_000 + READ_LATENCY
+    model.bu[die] = 1_000 + TIE - 50
+    model.vt[die] = 1_050
+    model.complete(die, 6, ERASE_LATENCY + 50)
+    assert (model.bu[die], model.vt[die]) == (1_000, 1_100)
+
+
+def test_dispatch_at_a_tie_keeps_the_virtual_time():
+    model, die = idle_die()
+    model.accept(read(1, die, 100_000))
+    model.vt[die] = wrap32(1_600 + TIE)
+    (item,) = model.run()
+    assert item.prediction == model.bu[die] == 1_600
+    assert model.vt[die] == wrap32(1_600 + TIE)
--- /dev/null
+++ b/tests/cases/suspend_without_resume/eudora_sch_model.diff
@@ -0,0 +1,12 @@
+--- a/model/eudora_sch_model.py
++++ b/model/eudora_sch_model.py
+@@ -208,8 +208,7 @@
+ 
+     def suspension(self, command):
+         entries = self.lat[command.die]
+-        return (entries[SUSPEND_CLASS] + self.latency(command) + entries[RESUME_CLASS]
+-                + self.transfer(command))
++        return entries[SUSPEND_CLASS] + self.latency(command) + self.transfer(command)
+ 
+     # Admission
+ 
--- /dev/null
+++ b/tests/cases/flag_cleared_by_any_completion/eudora_sch_model.diff
@@ -0,0 +1,12 @@
+--- a/model/eudora_sch_model.py
++++ b/model/eudora_sch_model.py
+@@ -376,8 +376,7 @@
+         correction = (actual & 0x3F_FFFF) - self.lat[die][latency_class_]
+         self.bu[die] = serial_max(self.now, wrap32(self.bu[die] + correction))
+         self.vt[die] = serial_max(self.now, wrap32(self.vt[die] + correction))
+-        if latency_class_ in PROGRAM_CLASSES:
+-            self.programming[die] = False
++        self.programming[die] = False
+         self.counters["completions"] += 1
+ 
+     def die_window(self, die):
--- /dev/null
+++ b/tests/cases/flag_set_by_queued_program/eudora_sch_model.diff
@@ -0,0 +1,11 @@
+--- a/model/eudora_sch_model.py
++++ b/model/eudora_sch_model.py
+@@ -354,7 +354,7 @@
+                                 + self.latency(command) + self.transfer(command))
+             self.bu[die] = prediction
+         self.vt[die] = serial_max(self.vt[die], self.bu[die])
+-        if command.latency_class in PROGRAM_CLASSES and starts_now:
++        if command.latency_class in PROGRAM_CLASSES:
+             self.programming[die] = True
+         item = Dispatch(command, prediction, self.now, suspended=suspended)
+         lateness = signed32(prediction - command.deadline)
--- /dev/null
+++ b/tests/cases/die_window_without_flag/eudora_sch_model.diff
@@ -0,0 +1,11 @@
+--- a/model/eudora_sch_model.py
++++ b/model/eudora_sch_model.py
+@@ -382,7 +382,7 @@
+ 
+     def die_window(self, die):
+         """DIE_VT, DIE_BUSY and DIE_FLAG bit 0 of one die."""
+-        return self.vt[die], self.bu[die], self.programming[die]
++        return self.vt[die], self.bu[die], False
+ 
+     def scrub(self, die):
+         self.vt[die] = scrub_time(self.vt[die], self.now)
--- /dev/null
+++ b/tests/cases/serial_max_second_at_tie/eudora_sch_model.diff
@@ -0,0 +1,11 @@
+--- a/model/eudora_sch_model.py
++++ b/model/eudora_sch_model.py
+@@ -48,7 +48,7 @@
+ 
+ def serial_max(a, b):
+     """The later of a and b. At an exact 2^31 tie neither is later and a is taken."""
+-    return b if later(b, a) else a
++    return a if later(a, b) else b
+ 
+ 
+ def key_later(a, b):
--- /dev/null
+++ b/tests/cases/suspend_sum_16_bits/eudora_sch_model.diff
@@ -0,0 +1,11 @@
+--- a/model/eudora_sch_model.py
++++ b/model/eudora_sch_model.py
+@@ -209,7 +209,7 @@
+     def suspension(self, command):
+         entries = self.lat[command.die]
+         return (entries[SUSPEND_CLASS] + self.latency(command) + entries[RESUME_CLASS]
+-                + self.transfer(command))
++                + self.transfer(command)) & 0xFFFF
+ 
+     # Admission
+ 
