Bench runs on the frozen RTL
============================

These runs add to the bench on the frozen RTL (commit 85a6a59, unchanged
since). The bench was built with Verilator 5.046 as sign-off builds it, and
every figure below comes from the working tree on commit 0218e0e unless a
line says otherwise.

Bilateral surfaces of the generated cases
-----------------------------------------

The generated cases gave both bases of a unit the same bilateral surface,
so the bench could not tell the two bases' refinements apart.
``model/gen_cases.py`` (commit 3754e70) now gives each base of a unit its
own bilateral offset about a shared centre. The bi-average of L0 and L1
lies on that centre for both bases, so both still predict the one original,
while each base's refinement lands on its own offset. The cases in
``tests/cases`` were generated again from it. At that commit the bench
passed 14 of 14 sign-off items, with 811 cycles a base and 1,622 a unit.

Reset synchronizers in test mode
--------------------------------

The bench held ``test_mode`` low. The specification (Clocks and resets)
says that with ``test_mode`` high both reset synchronizers of ``rst_n`` are
bypassed and follow the pin, and that the fabric side takes the compute
reset through one further two-flop synchronizer. We test what follows from
that at the ports, in the new run ``+test=test_mode +seed=7``:

- A compute reset is released with a descriptor offered through it and
  both input links offering beats. With ``test_mode`` low this gives the
  reference: the edge after release at which both input readies are high,
  and the edge at which the descriptor is taken. With ``test_mode`` high,
  three such resets must give both two clk edges earlier, since the two
  synchronizer stages are gone.
- Three resets are released half an hclk cycle before an hclk edge, and a
  COMMIT is written whose data phase ends at the third hclk edge after
  release. In test mode the fabric side leaves the compute reset at the
  second edge, so the commit must be pending or done and not aborted.
  Through the synchronizer the fabric side leaves it only at the fourth edge
  and would abort the commit.

The run checks results bit-exact as usual. On the frozen RTL::

   test_mode 0: input readies up at clk edge 4 after release, descriptor taken at edge 3
   test_mode 1: 3 release checks, 3 commits in the first hclk cycles after release
   test test_mode: 12 results checked, 0 mismatches, 7 compute resets, 0 fabric resets, 18 commits, 0 transfers in reset
   BENCH PASS

We saw it fail on two copies of the RTL in ``build/bench_items``, each with
one synchronizer's ``test_mode`` input tied low in ``fragaria_mmvd.v``
(``rtl_bypass_clk``, ``rtl_bypass_hclk``)::

   clk bypass broken:  test_mode 1: input readies up at clk edge 4 after release, expected 2 (two before the reference)
                       test_mode 1: descriptor offered through the reset taken at clk edge 3 after release, expected 1 (two before the reference)
                       6 errors, BENCH FAIL
   hclk bypass broken: test_mode: STATUS 00000008 after a COMMIT of bank 1 whose data phase ended at the third hclk edge after rst_n rose, expected it pending or done and not aborted
                       3 errors, BENCH FAIL

The two-edge shift is measured against the same bench with ``test_mode``
low, so it does not rest on when an empty engine raises ready, which the
interface leaves free. Scan shift itself is covered by ``make scan-sim`` and
not by this run.

reset_links with seed 9
-----------------------

The note that ``reset_links`` stalls with seed 9 does not hold on the
frozen RTL: the committed bench passes it, and seeds 1 to 60, with
Verilator seeds 1 to 6 and all-ones and random starts for seed 9. It did
stall on the RTL of commit d3c2ee8, before the freeze. The bench of commit
0218e0e on that RTL gives::

   ERROR at 25952.876 ns, clk cycle 27522: phase 3 of the original link not reached for the reset test
   1 errors
   BENCH FAIL

Phase 3 of the run resets the engine with a link's ready high and its valid
low, and the bench withholds valid until it sees that. At d3c2ee8 the
original writer's clock gate was enabled by ``original_valid``, so after a
unit its ready stayed low until valid rose, and the phase never came. A
trace of ``original_valid``, ``original_ready`` and the writer's enable
showed both low for the 20,000 cycles that the bench allows. That
behaviour meets the interface, whose ready may rise and fall at any time
(Interface), so the design did not deadlock and the bench was
wrong to wait for it. Commit 85a6a59 enables the writers' gates from their
own registers, which is why the frozen RTL raises ready without valid.

The bench now takes phase 3 on an input link, if ready has not risen by
19,000 cycles, as a reset between beats with both valid and ready low, and
prints how often. On the frozen RTL no run needs it, and seeds 6 and 9 give
the same results as before. On the RTL of d3c2ee8 the old bench fails 1 of
seeds 1 to 40 (seed 9) and the new one none. ``+test=reset_links +seed=9``
is added to the runs.

=========================  ===================  ====================
reset_links                bench of 0218e0e     bench now
=========================  ===================  ====================
seed 9, RTL d3c2ee8        FAIL (phase 3)       PASS, 1 reset between beats
seed 6, RTL d3c2ee8        PASS                 PASS, 0
seed 9, frozen RTL         PASS, 17 results     PASS, 17 results, 0
seed 6, frozen RTL         PASS, 21 results     PASS, 21 results, 0
=========================  ===================  ====================

Mutant survivors
----------------

Four mutants survived the bench. As far as we can show, none of them
changes an output, so we added no bench check. Two are proved with
SymbiYosys (``sh tb/equivalence/run.sh``, k-induction at depth 12, yices),
each by inserting its properties into a copy of the one module. Both proofs
pass in about a second, and both were seen to fail on a planted fault
(``run.sh --bad``: the L1 shift amount plus 3, and ``rate_busy`` reset
high)::

   PROOF PASS: fine_source_shift (SBY 13:05:09 [proof] DONE (PASS, rc=0))
   PROOF PASS: cost_unit_distance (SBY 13:05:10 [proof] DONE (PASS, rc=0))
   PROOF FAIL as expected: fine_source_shift_bad on a planted fault, failed assertion ... step 9
   PROOF FAIL as expected: cost_unit_distance_bad on a planted fault, failed assertion ... step 1

- ``u_fine_source.shift_l1[2]`` stuck at 1 in one sample of ``window_l1``.
  The mutated mux is the last sample of the 4-sample shift stage, which
  reaches the window only when the shift amount's three low bits are 3, and
  only in the full row at ``row_load``, since the row tail takes samples 0
  to 8. The proof shows that ``shift_l1[2:0]`` is never 3 at a row load,
  given a reset first, a bilateral start only once after each fine start,
  and a fine winner below 40. The report names the expression but not the
  sample, so that the mutant is on the last sample is our reading, not
  checked against the tool's mutated netlist.
- ``rate_distance`` without its reset in the cost unit. It is set to 0 with
  ``rate_busy`` at ``coarse_done`` and read only while ``rate_busy``, so its
  reset value is never read.

The window writer's ``beat_count == 255`` compare, inverted, has an
argument and no proof. ``tail_pending`` then rises at the first beat of a
base instead of the last and is still high at the last beat, so from there
until ``loaded`` it matches. ``loaded`` pulses only after the last row of a
base is written, which follows its last beat, and the next base's first
beat waits for it. Inside a base ``base_ok`` does not read ``tail_pending``,
and the only other reader is the writer's clock-gate enable ``active``. A
k-induction of these claims on the writer alone passed its base case to
depth 12 but not the induction step, which needs invariants between the
beat count and the decimated write pipeline that we did not write, and its
planted fault lies beyond 256 beats. We dropped that proof.

The last, ``~reset_n`` stuck at 1 in ``coarse_clock_enable``, leaves the
coarse array's clock gate always open. The reset term only forces the
enable on, so the array still sees its reset. While ``search_enable`` is
low, its control registers (read enables, valid chain, ``done``) hold their
idle values under their own conditions, and the free-running data
registers are only read when that chain is active. The extra clocking costs
power and no output sees it. We have no proof of this one.

``signoff run --only mutants`` on this bench (``build/bench_items/so_mutants``)
gave::

   PASS  mutants      2 of 2 items passed, 272 s
         note: survivor 4 (all): rtl/mmvd_fine_source.v:142: u_fine_source.shift_l1[2] stuck at 1 ...
         note: survivor 25 (all): rtl/mmvd_window_writer.v:51: 'beat_count == 8'd255' inverted ...
         note: survivor 99 (control): rtl/mmvd_cost_unit.v:97: ... in the logic of u_cost_unit.rate_distance
         note: survivor 101 (control): rtl/fragaria_mmvd.v:166: '~reset_n' stuck at 1, in the logic of coarse_clock_enable

That is 28 of 30 caught over all modules and 18 of 20 in control logic, as
before. The same four survive, since sign-off does not read our proofs.

Sign-off
--------

``signoff run signoff/fragaria_mmvd.toml --only lock,design,bench -j 3 --out
build/bench_items/so_bench`` (33 s)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 32 s
   figures: bench_base_cycles=811 bench_unit_cycles=1622
   SIGNOFF PARTIAL fragaria_mmvd (not signed off): 3 passed

Coverage (``--only coverage -j 3``, ``build/bench_items/so_coverage``)
gave 1,058 of 1,058 lines and 494 of 494 branches. Gate simulation
(``--only gatesim -j 3``, ``build/bench_items/so_gatesim``, 151 s) passed
all twelve runs on the synthesized netlist from three random starts and
from all ones. Its final-netlist half could not run, since
``build/eco/fragaria_mmvd.odb`` did not exist at the time, so the check as
a whole failed.

=====================  ===============  ===============
bench                  3754e70          now
=====================  ===============  ===============
runs                   10               12 (the limit)
sign-off items         14 of 14         16 of 16
base, unit cycles      811, 1,622       811, 1,622
mutant survivors       4                4 (2 proved)
=====================  ===============  ===============

Not done
--------

Gate simulation of the final netlist and the rest of sign-off were not run
on this bench. The proofs are not part of sign-off or CI. Their environment
assumptions on the fine source (bilateral start after fine start, winner
below 40) are the sequencer's and cost unit's behaviour and are not proved
here. The window writer and coarse clock-gate survivors have only the
arguments above. The bench holds its limit of twelve runs, so any further
run must replace one.
