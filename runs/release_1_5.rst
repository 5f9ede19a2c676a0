Release 1.5
===========

Release 1.5 is commit bac87fc, the low-power revision of both parts (record
Release 1.5: the low-power revision). It was made from a clean clone of that
commit, with the build folder linked to an empty folder and the locked
limits and bench beside it, by

.. code-block:: sh

   make signoff SIGNOFF_RELEASE=--release

which built both layouts side by side from the sources, signed each off
with ``signoff run ... --release`` (``signoff/dru.toml`` and
``signoff/dru_square.toml``), ran each part's all-macro BIST load
(``signoff/dru_bist.toml`` and ``signoff/dru_square_bist.toml``) beside its
own checks, and ended with the commit check. The command started 4 h 8 min
into the session, after the revision's design work and the recorded runs
lp4, took 68 min 10 s with CI and the mutant proofs running beside it for
part of its time, and ended with exit 0. ``runs/release_1_5.txt`` holds
an excerpt of its output.

The sign-off command gave **SIGNOFF PASS** under the release bars for both
parts, with nothing pending: 29 checks passed for each, 5 had nothing to
judge, the goals check passed all 12 goals (the locked limits' power, setup,
hold and drop goals among them) and the record check found all 21 figures
within their bars of ``runs/signoff.csv``, written by the recorded runs lp4.
Each BIST load's run is a partial run by design (``--only
bench,placement,parasitics,slack,power,ir,goals``), whose goals check passed
9 of 9: 28.30 mW and 28.15 mW against the 30.0 mW goal, drop
1.77% and 1.65% against 2.2%, and the setup and hold
goals. Both window checks passed.

The own checks all passed on both parts: the targets that the sign-off
command does not measure, each part's frozen layout, the floorplan, die
slot, spare plan and scan checks on the final DEF, the scan shift
simulation through all 16 chains, the four-state reset check on the RTL and
the final netlist, the readback of every hand-off view, BIST through the TAP
with a stuck-at in each macro on the RTL and the final netlist, the power
classes, the scan enable's timing in capture and the clock tree report, and
then the commit check (86 commits since release 1.2, none mixing
``tools/`` with other files).

Both hand-off DEFs are byte-equal to those of the recorded runs lp4
(sha256 ``67392b70494f`` and ``956cf8bfa46f``), which ``make layout-frozen``
now holds. Commit bac87fc differs from a9845b3 only in the record rows of
``runs/signoff.csv``.

Under the release bars the mutants check counts the design's own bench
alone, and gives 27 of 30 and 18 of 20 for each part (85% and 70% needed).
The survivors are 9, 15 and 20 of the drawn set and 98 and 105 of the
control set; ``make mutant-proofs`` proves 9, 20 and 105 equivalent over the
reachable states on this RTL, and 15 and 98 are caught by the extra bench at
a 0.9 ns core period, which the command does not count at a release (record
Mutants of the frozen RTL).

The 2:1 part's worst setup path at SS is in the forward sweep,
``u_back.u_fwd_sweep.beat`` to ``record_data[123]``, +79.1 ps in the func,
bist and tap modes (``runs/signoff_timing_1.5.txt``, ``make worst-paths``
on the release build). The square part's is from
``u_front.u_check.g_lane[1].pick_right[0]`` to ``u_front.u_classify.cls_occl[1]``,
+60.3 ps (``runs/signoff_timing_1.5_square.txt``). Its worst hold is
+15.6 ps, 0.6 ps over the goal.

CI (``.ci/run``) passed from a clean clone of commit 20dc58c, with an empty
build folder and an empty HOME, in 11 min 30 s beside the release run; the
commits after it change documents and records only.
