.. ============================================================================
.. flow.rst : build flow, CI stages and release runs
.. ============================================================================

===========================
Build Flow and Test Stages
===========================

1. Design
=========

The flow takes every Verilog file under ``rtl/`` and the board constraints in
``constraints/risnjak.lpf`` through Verilator lint, yosys ``synth_ecp5``,
nextpnr-ecp5 and ecppack for the LFE5U-85F, speed grade 7, in the CABGA554
package. It is driven by the top-level ``Makefile``, and every output is
written under ``build/flow/``, which is never committed.

Each stage keeps a stamp (``inputs.sha``) next to its output. The stamp holds
the stage's settings, the tool version and a SHA-256 of every input file, and
it is rewritten only when that content changes. A stage therefore reruns when
an input's content, a setting or a tool changes, and never because a file was
merely touched. The synthesized netlist is hashed as an input of packing and
of place and route, so an identical netlist does not repack.

The top module is ``risnjak_top``. ``TOP``, ``RTL`` and ``LPF`` can be set on
the command line to run a unit through the same stages (for example
``make synth TOP=checker_path``).

2. Targets
==========

The targets and their outputs are listed in the following table.

=================  =========================================================  =====
Target             Output under ``build/flow/``                               In CI
=================  =========================================================  =====
``lint``           ``lint/lint.log``                                          yes
``synth``          ``synth/risnjak.json``, ``synth/utilization.txt``          yes
``pack``           ``pack/packed.json``, ``pack/check.txt``                   yes
``test``           ``test/<stage>.log`` and ``test/<stage>.result``           yes
``pnr``            ``pnr/seed<SEED>/``: routed netlist, SDF, report, log      no
``pnr-seeds``      ``pnr/seed1/`` to ``pnr/seed4/``, ``pnr/seeds.txt``        no
``bitstream``      ``bitstream/risnjak.bit``                                  no
``placement``      ``placement/risnjak_seed<SEED>.png``                       no
``coverage``       ``coverage/``: coverage data, ``report.txt``               no
``netlist-smoke``  ``gate/``: netlist, parameter shell, run logs              no
``full``           ``full/<stage>.log`` and ``full/<stage>.result``           no
``model``          ``murphi/``: protocol model runs                           no
=================  =========================================================  =====

``lint`` runs ``verilator --lint-only -Wall`` on the whole design, with the
ECP5 black boxes of the installed yosys read as a library. The waiver file
``flow/lint.vlt`` waives that library and ``PINCONNECTEMPTY`` only, so any
other warning fails. The design is read as Verilog-2005, because instance
names such as ``checker`` are keywords in SystemVerilog.

``synth`` reads every file under ``rtl/`` with ``read_verilog`` and runs
``synth_ecp5 -nowidelut``. ``scripts/synth_summary.py`` parses the ``stat``
output into ``utilization.txt`` (LUT4, TRELLIS_FF, DP16KD, EHXPLLL and the
top-level port bits). It fails on a line it cannot parse, on a cell type it
does not know, and on cell counts that do not add up. PFUMX and L6MUX21 are
unknown to it on purpose, because they appear only when ``-nowidelut`` is lost.

``pack`` runs nextpnr-ecp5 with ``--pack-only`` and the board constraints, and
``scripts/check_pack.py`` then checks the packed netlist. The part, package
and speed grade must be those of the specification, the constraint file must
be the project's, every top-level port bit must sit on its LPF ball with its
LPF I/O standard, and every FREQUENCY statement must have been applied to a
net. No option that lets timing fail or leaves I/O unconstrained is used
anywhere in the flow.

3. Place and Route
==================

``make pnr`` places with ``--placer static`` on seed ``SEED`` (committed
default 1) and writes the routed netlist, the textual configuration, an SDF
file, the JSON report and the log. ``scripts/timing_report.py`` then prints,
per clock, the constraint, the Fmax and the setup slack, the hold results and
the utilization. It fails when a clock misses, when a clock has no FREQUENCY
statement, when nextpnr ended with an error, and when a file or report section
it needs is missing or cannot be parsed.

nextpnr reports setup only. Hold is therefore checked from the routed SDF at
the fast corner (least value of every delay triple) and at the slow corner
(greatest value). For every register pair clocked from the same clock net, the
earliest data arrival (clock arrival, clock-to-output and the path) must be
later than the capture clock arrival plus the hold time of the capturing cell.
Paths between different clock nets are crossings and are not hold-checked
here.

``make pnr-seeds`` runs seeds 1 to 4 side by side, one core each, records all
four in ``pnr/seeds.txt``, and fails unless the committed seed and at least one
other seed close. ``make bitstream`` packs the routed configuration of the
committed seed with ecppack. ``make placement`` draws the die with every tile
coloured by the top-level instance that uses it most (``camera_a``, ``store``,
``port_a`` and so on), using ``scripts/placement_png.py``. A copy of the
picture of a release run is kept under ``runs/``.

``make full`` runs the release stages outside CI, three at a time, with the
same stage records and closing line as ``make test``. They are the full-size
top-level runs (``sim/top/run.sh --full``), every out-of-context run found as
``flow/ooc/<unit>/run_ooc.sh``, the protocol models, the four seeds, the
bitstream and the placement picture, line coverage (``make coverage``), the
smoke test on the synthesized netlist (``make netlist-smoke``) and the
four-state run (``sim/top/four_state.sh``). The last three are described in
the risnjak-of Release Checks.

4. CI
=====

``.ci/run`` checks that every tool it uses is present, installs missing Debian
packages with apt-get, prints each tool's version, and runs ``make test``. The
FPGA tools (yosys, nextpnr-ecp5, ecppack) are installed under ``/usr/local``
and cannot come from apt at the versions the flow needs, so their absence
fails the run at once. The run needs no standard input and no home folder.

``make test`` runs the stages below, up to eight at a time. Each stage writes
its log to ``build/flow/test/``, prints one line with its result and time, and
a failure prints the end of its log. The run ends with one line per stage and
the closing line ``N passed, N failed``, and it exits non-zero when any stage
failed or did not run. A stage that is missing its script fails.

The stages and their time budgets are listed in the following table. The whole
run aims at 20 minutes.

=================  =========================================================  ======
Stage              Command                                                    Budget
=================  =========================================================  ======
``pins``           ``scripts/check_pins.py``                                  10 s
``pins-faults``    ``scripts/test_check_pins.sh``                             1 min
``model-check``    ``make -C model all check``                                3 min
``model-tests``    ``make -C model/tests``                                    3 min
``unit-<name>``    ``sim/unit/<name>/run.sh`` or ``run_*tests.sh``, each      12 min
``lint``           ``make lint``                                              1 min
``top-bench``      ``sim/top/run.sh``                                         12 min
``synth``          ``make synth``                                             8 min
``pack``           ``make pack``, after ``synth``                             2 min
``mutation``       ``scripts/mutate.py run``, after ``synth``                 8 min
=================  =========================================================  ======

The unit benches, the top-level bench, synthesis and the mutation run proceed
side by side, so the run time is that of the longest chain (synthesis, then
packing and the mutation run, or the slowest bench).

5. Planted Faults
=================

CI plants faults in copies of the tree and fails unless the row's check catches
each one. The table ``tests/cases/mutations.tsv`` holds one row per fault with
the columns ``id``, ``file``, ``line``, ``original``, ``operator``,
``mutated``, ``check`` and ``status``. The status is ``planted``, or
``equivalent:`` followed by the reason the fault cannot change behaviour.

``scripts/mutate.py draw --class CLASS --count N --seed S`` draws seeded random
lines from the files of one class and appends rows. The operator of each row is
drawn from the fixed list below among those that apply to the line, and its
check is the fastest one that covers the file: the pin check for the
constraints, ``make pack`` or ``make synth`` for the flow settings of those
stages, the unit bench whose script names the file, or else the top-level
bench. A line that no check covers is not drawn.

The operators are listed in the following table.

===========  ==========================  =====================================
Class        Operator                    Change
===========  ==========================  =====================================
rtl          ``relational_swap``         ``<`` and ``<=``, ``>`` and ``>=``,
                                         ``==`` and ``!=`` inside parentheses
rtl          ``constant_increment``      a literal plus one
rtl          ``constant_decrement``      a literal minus one
rtl          ``inverted_condition``      ``if (c)`` becomes ``if (!(c))``
rtl          ``swapped_subtraction``     ``a - b`` becomes ``b - a``
rtl          ``stuck_enable``            ``if (enable)`` becomes ``if (1'b1)``
rtl          ``dropped_else``            ``else`` becomes ``else if (1'b0)``
constraints  ``frequency_change``        a FREQUENCY value lowered by 10%
constraints  ``pin_moved``               a LOCATE site moved to the next ball
constraints  ``io_type_changed``         LVCMOS33, LVCMOS25 and LVDS swapped
constraints  ``locate_removed``          a LOCATE statement deleted
flow         ``nextpnr_option_changed``  speed 8, package CABGA381, 45k part,
                                         or ``--lpf`` dropped
flow         ``yosys_option_changed``    ``-nowidelut`` dropped
===========  ==========================  =====================================

``scripts/mutate.py run`` copies the tree to ``build/mutation/<id>/`` for each
planted row, plants the fault, and checks that the file still builds (yosys
parses a Verilog file, make reads a changed Makefile). It first runs each
distinct check on an unchanged copy, which must pass, and then every row's
check on its copy, four at a time. A row is caught when its check fails or runs
past its time limit. The run fails when a planted row is missed, when a row's
line is gone or no longer builds, when a baseline fails, when fewer than three
rows are planted, and when no planted row lies in the constraints or the flow
settings. The synthesized netlist of the working tree is copied into each tree,
so a fault in the packing settings repacks without synthesizing again.

The table is committed before any run and later draws only append rows. A row
leaves the table only through ``scripts/mutate.py prune``, which removes the
rows whose line is gone or that no longer build. A fault shown to be equivalent
stays in the table with its reason, and another row is drawn in its place.

6. Measured Runs
================

The stage times below come from one run of ``bash .ci/run`` with ``CI=true``,
an empty ``HOME`` and no standard input, on a clean copy of the tree as it
stood at integration (``build/flow/trial/tree``). The run took 793 s in all
and ended with ``13 passed, 4 failed``.

========================  ======  ======
Stage                     Result  Time
========================  ======  ======
``pins``                  pass    0 s
``pins-faults``           pass    3 s
``model-check``           pass    34 s
``model-tests``           pass    34 s
``unit-camera``           pass    183 s
``unit-checker``          pass    621 s
``unit-common``           pass    181 s
``unit-net``              pass    245 s
``unit-search_engine``    pass    330 s
``unit-search_path``      pass    190 s
``unit-store``            pass    280 s
``unit-system``           fail    173 s
``lint``                  pass    6 s
``top-bench``             fail    250 s
``synth``                 pass    322 s
``pack``                  fail    27 s
``mutation``              fail    255 s
========================  ======  ======

The same run gave the following synthesis utilization of ``risnjak_top``
(``build/flow/synth/utilization.txt``).

============  ======  =========  =====
Resource      Used    Available  Share
============  ======  =========  =====
LUT4          36,916  83,640     44.1%
TRELLIS_FF    44,855  83,640     53.6%
DP16KD        132     208        63.5%
EHXPLLL       4       4          100%
I/O           106     259        40.9%
============  ======  =========  =====

The LUT4 figure holds 27,746 logic LUTs and 9,170 LUTs in carry chains.
Packing failed in that run because the FREQUENCY statements on
``cam_a_clk_edge``, ``cam_a_clk_word``, ``cam_b_clk_edge`` and
``cam_b_clk_word`` match no net of the synthesized top level, so nextpnr would
have ignored them.

Place and route has not yet been run on the whole design. The flow was proven
on the pinout smoke design (``make pnr TOP=smoke_top`` with the files of
``flow/smoke/``), where seed 1 closed with a worst setup slack of +1.764 ns on
``clk_sys`` (160.36 MHz against 125 MHz) and a worst hold slack of +0.447 ns at
the fast corner.

The first four rows of the planted-fault table were drawn with seed 1 (one row
each from the constraints and the flow settings, two from the RTL). Their
outcome in the run above is given in the following table.

====  ================================  ==========================  ========
Id    Place                             Operator                    Outcome
====  ================================  ==========================  ========
M001  ``constraints/risnjak.lpf``       ``pin_moved``               caught
M002  ``Makefile``                      ``nextpnr_option_changed``  caught
M003  ``rtl/checker/hole_fill.v``       ``constant_increment``      missed
M004  ``rtl/search/stripe_buffer.v``    ``constant_increment``      caught
====  ================================  ==========================  ========

M002 counts only once the baseline of ``make pack`` passes, which it did not in
that run. M003 sets the reset value of ``h2_valid`` to one. The checker bench
subset of its row (pan, random, holes and pad) passes with it, because none of
those cases resets the checker in mid-traffic.
