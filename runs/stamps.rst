Content stamps for the stages, and faults of the own checks
===========================================================

The stage rules in the Makefile and ``flow/backend.mk`` followed file dates.
A fresh checkout is newer than any restored build, so ``make final`` on it
redid every stage, about 95 minutes on 8 threads. Each stage now depends on
the database of the stage before it and on a stamp beside its own output,
for example ``build/synth/.fragaria_mmvd.v.inputs``. The stamp holds the
SHA-256 of the stage's own inputs in the format of ``sha256sum``: the RTL
files that design.json lists, design.json, the stage's scripts, the
constraints it reads and ``flow/setup.tcl``. ``flow/stamps.py`` rewrites a
stamp while make reads the Makefile, and only when a hash has changed, so
the stamp's date moves only then and ``make -n`` shows exactly what would
run. A missing stamp or output runs the stage. The recipes are unchanged.
The stamps of cts and of the placement check also hash ``flow/scan.tcl``
(and the check ``flow/setup.tcl``), which those scripts source but the old
rules did not list.

An edit that is undone before the stage has run again gives back the stamp
that the output was made from, with its old date (it is kept beside the
stamp as ``.NAME.made``), so a change of branch and back reruns nothing.

A build restored without stamps gets them from the first make, dated at that
moment, and would then rerun every stage. ``make stamps-adopt`` is run once
instead: it dates each stamp at its output, but only where the stamp was
written over an output that was already there (its first line says so) and
no input has changed since. Adopting states that the build was made from
the checked-out commit. Nothing in the build records that, so adoption is
never automatic, and a build from older sources must not be adopted. Rules
by date alone were no option, since a fresh checkout dates every input after
the build.

=====================================================  ========================================
command                                                effect
=====================================================  ========================================
``make final`` (any stage target)                      runs each stage whose stamp or previous
                                                       database is newer than its output
``make -n final``                                      brings the stamps up to date, then lists
                                                       what would run
``make stamps-adopt``                                  once, on a build restored for the same
                                                       commit, before any input is edited
``sha256sum -c build/cts/.fragaria_mmvd.odb.inputs``   names the inputs that differ from a
                                                       stamp
=====================================================  ========================================

Demonstration
-------------

We cloned the repository at d5d0e78, copied these changes in, and pointed
its ``build`` at a copy (``cp -a``) of ``build/{synth,floorplan,place,cts,
route,final}`` under ``/var/cache/fragaria/stamps/build``. No stage ran in
the project's own build. The first ``make -n final`` wrote the stamps and
listed all seven stages, as the old Makefile does on the same clone. Then::

   $ make stamps-adopt
   stamps: build/synth/fragaria_mmvd.v: adopted
   stamps: build/floorplan/floorplan.odb: adopted
   stamps: build/floorplan/fragaria_mmvd.odb: adopted
   stamps: build/place/fragaria_mmvd.odb: adopted
   stamps: build/place/check.txt: not built, the stage will run
   stamps: build/cts/fragaria_mmvd.odb: adopted
   stamps: build/final/fragaria_mmvd.odb: adopted
   stamps: build/final/fragaria_mmvd.gds: adopted
   stamps: build/eco/fragaria_mmvd.odb: not built, the stage will run
   $ make -n final
   make: Nothing to be done for 'final'.
   $ printf '\n' >> flow/final.tcl; make -n final
   stamps: build/final/fragaria_mmvd.gds: flow/final.tcl changed
   BUILD_DIR=build /usr/bin/time ... -threads 2 -log build/final/final.log flow/final.tcl > /dev/null

``make final THREADS=2`` then ran the final stage alone, in 130.5 s and
3.4 GB, with the summary of the record (setup +9.6 ps at SS, hold -2.2 ps at
FF on the flow's extraction). Its netlist equals the project's byte for
byte and its SPEF differs only in the date line; the GDS differs in 1,278
bytes, which we did not trace. The GDS (08:48:52) is now newer than its
stamp (08:48:25), and ``make -n final`` lists nothing again.

Stages that ``make -n final`` lists on the clone (seven means synth,
floorplan, pdn, place, cts, route and final):

==========================================  ===========  ==================
case                                        file dates   content stamps
==========================================  ===========  ==================
first make on the fresh clone               seven        seven
after ``make stamps-adopt``                 seven        none
every tracked file touched                  seven        none
``flow/final.tcl`` one byte longer          seven        final
``flow/cts.tcl`` one byte longer            seven        cts, route, final
``flow/cts.tcl`` restored                   seven        none
==========================================  ===========  ==================

The file-dates column is the Makefile of d5d0e78 on a second clone over the
same copy, dry runs only. Only the final stage was run; the cts case was a
dry run. After a stamp was removed, the next dry run wrote it again and
listed cts, route and final, and an input that can't be read stops make with
an error.

What the stamps leave out: the tools, the kit under ``$FLOW_HOME``, the
sign-off procedures that the SDC files source, and make's variables (such
as ``THREADS``). After a change to any of them the stages must be rerun by
hand (``make clean-synth``). A stage that reruns moves its database's date
even when the database comes out the same, so every later stage reruns too.
A restored build must keep its file dates (``cp -a``, ``tar``,
``rsync -a``). In a checkout without a build, every make, even
``make scan-sim``, creates the stage folders with their stamps.

Faults of the own checks
------------------------

``signoff/fragaria_mmvd.faults.toml`` plants one fault for each own check in
a copy of the project and its build, in the files that the sign-off
configuration names. The own checks of the routed design now read the
folder of ``[files] odb`` (``SIGNED`` in ``flow/ci.mk``, build/final today)
and no longer build the final stage first.

==========================  ===============================================  ======================  =============================================
fault                       damage (``tests/faults/``)                       check                   seen
==========================  ===============================================  ======================  =============================================
scan_inputs_swapped         SI of chains 2 and 5 swapped in the netlist      ``make scan-sim``       SCAN FAIL
reset_synchronizer_untied   compute reset synchronizer's RESETN tied high    ``make reset-sim``      8 checks failed on the netlist
coarse_done_late_rtl        coarse_done three cycles late (RTL patch)        ``make bound``          10 cycles over 48 bases
coarse_done_late_netlist    the same with three flops in the netlist         ``make bound-netlist``  10 cycles at the macro pins
slvt_cells                  every LVT and RVT cell swapped to SLVT           ``make vt-final``       SLVT 100.0%, check: vt FAIL
extraction_cut              SPEF cut after 49,783 of 99,567 nets             ``make port-regs``      49,784 loaded nets without parasitics
==========================  ===============================================  ======================  =============================================

``signoff run signoff/fragaria_mmvd.toml --only faults -j 2`` (on two CPUs,
``THREADS=2``) gave ``PASS faults 6 of 6 items passed, 934 s``. Every clean
copy passed its check first (SCAN PASS, RESET PASS, 7 cycles over 48 bases,
SLVT 6.3%, port registers measured). With the RTL fault the bench still
passed in a trial run of ``make bound`` (BENCH PASS, 814 cycles a base
against 811), and the netlist fault printed no bench failure, so both fail
on the bound alone. A first run stopped at the reset entry with an error,
since a clean ``make reset-sim`` prints RESET FAIL from the RTL's own
negative case. That fault now looks for the bench's ``checks failed``.
The netlist, database and extraction of build/final are listed under needs
(35, 277 and 149 MB), because the faults check copies no larger built file
of a project over 3 GB unless asked to.
