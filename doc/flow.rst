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
``routed-checks``  ``pnr/seed<N>/crossings.txt``, ``pin_delays.txt``          no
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
It also fails when a resource exceeds the device, and when the DP16KD and
PDPW16KD cells together exceed the block RAM budget of the risnjak-of
Specification, section 1. The ``synth-summary`` stage of ``make test`` runs
``scripts/test_synth_summary.py``, which gives the script planted statistics
at, under and over that budget (read from the specification) and over the
device's LUTs, and fails unless every verdict and message is the expected one.

``pack`` runs nextpnr-ecp5 with ``--pack-only`` and the board constraints, and
``scripts/check_pack.py`` then checks the packed netlist. The part, package
and speed grade must be those of the specification, the constraint file must
be the project's, every top-level port bit must sit on its LPF ball with its
LPF I/O standard, and every FREQUENCY statement must have been applied to a
net. The pin registers must sit in the IOLOGIC of their pins: 118 SDRAM
registers on clk_sys, and 18 registers of the frame-sync, MDC, I2C and MDIO
pins on clk_reg, each with reg_rst as its asynchronous reset and the reset
value of the risnjak-of Specification, section 9.4. No option that lets
timing fail or leaves I/O unconstrained is used anywhere in the flow.

3. Place and Route
==================

``make pnr`` places with ``--placer static`` on seed ``SEED`` and writes the routed netlist, the textual configuration, an SDF
file, the JSON report and the log. ``scripts/timing_report.py`` then prints,
per clock, the constraint, the Fmax and the setup slack, the hold results and
the utilization. It fails when a clock misses, when a clock has no FREQUENCY
statement, when nextpnr ended with an error, and when a file or report section
it needs is missing or cannot be parsed. Every run places within the regions
of ``flow/floorplan.py``, given to nextpnr with ``--pre-place``.
``flow/region_repair.py`` (``--pre-route``) moves any constrained cell that
the placer left outside its region back in before routing, and
``scripts/region_check.py`` fails the seed when a constrained cell still lies
outside its region (see the Floorplan document).

nextpnr reports setup only. Hold is therefore checked from the routed SDF at
the fast corner (least value of every delay triple) and at the slow corner
(greatest value). For every register pair clocked from the same clock net, the
earliest data arrival (clock arrival, clock-to-output and the path) must be
later than the capture clock arrival plus the hold time of the capturing cell.
Paths between different clock nets are crossings and are not hold-checked
here.

``scripts/reset_paths.py DIR --lpf constraints/risnjak.lpf`` lists, for a
routed seed, the longest paths from reset registers to registers of their
own clock, by clock, and names the start of each clock's worst path in
nextpnr's report with whether it is a reset register. The reset registers
are the cells of ``reset_pipe.v`` and ``reset_sync.v`` and every flip-flop
that one of them loads on a data input with no logic between, such as the
copies of the frame store and of the FIFOs. The arrival is taken from the
routed SDF at its greatest delays and excludes the setup time. No target
runs it, and it fails when a file is missing or no reset path is found.

``make pnr-seeds`` runs seeds 1 to 4 side by side, one core each, records all
four in ``pnr/seeds.txt``, and fails unless the committed seed and at least one
other seed close. The committed seed is 2 (``SEED`` in the Makefile), which
``scripts/timing_report.py --seeds`` also takes when ``--committed`` is not
given. ``make bitstream`` packs the routed configuration of the committed
seed with ecppack. ``make placement`` draws the die with every tile
coloured by the top-level instance that uses it most (``camera_a``, ``store``,
``port_a`` and so on), using ``scripts/placement_png.py``, and outlines the
floorplan regions. A copy of the picture of a release run is kept under
``runs/``.

``make full`` runs the release stages outside CI, four at a time
(``FULL_JOBS``), with the same stage records and closing line as ``make
test``. It first makes the top-level bench's model once, because the runs
side by side would link it at the same moment. The stages are the smoke test
on the synthesized netlist (``make netlist-smoke``), the four seeds, the
full-size top-level runs (``sim/top/run.sh --full``: pan, shear and random
motion, and pan with frames closed early), line coverage (``make
coverage``), every out-of-context run found as
``flow/ooc/<unit>/run_ooc.sh``, the 800-line checker case, the full-height
search path run, the four-state run (``sim/top/four_state.sh``), the
protocol models, the routed checks of section 4, the bitstream and the
placement picture. The longest come first, so that they start together. The
simulation stages are described in the risnjak-of Release Checks.

The camera path run (``flow/ooc/camera/run_ooc.sh``) builds its four units,
alone and in its own top level, with the parameters of their instances in
``rtl/camera_path.v`` as ``risnjak_top`` instances the camera path.
``flow/ooc/camera/unit_parameters.py`` reads them and writes them as
``chparam`` commands on the unit modules, and the run fails when a unit is not
instanced exactly once, when a parameter is not an integer or does not exist,
and when the two camera instances differ. The receiver (``camera_rx`` and
``camera_fifo``) must then fit the LUT and EBR budget of its row in section 1
of the risnjak-of Specification, and the timed netlist must hold as many EBR
as its units alone.

4. Crossings and Pin Delays
===========================

nextpnr treats every pair of clocks as unrelated and times no path through a
pin, so two scripts read the routed netlist and the SDF of a seed directly.
``make routed-checks`` runs both on every seed in ``SEEDS``, three at a time,
and writes ``pnr/seed<N>/crossings.txt`` and ``pnr/seed<N>/pin_delays.txt``.
A seed is checked whether or not its timing closed, and a failing check keeps
its output as ``.txt.run``. ``make full`` runs the target after the four
seeds. Both scripts take the netlist, the SDF and the map from clock net to
domain from ``scripts/routed_netlist.py``, which is the only place that names
the clock nets. A register on a clock net that the map does not name fails,
and so does a net arc of the netlist with no delay in the SDF.

4.1 Crossing Check
------------------

``scripts/crossing_check.py`` finds every path that starts at a flip-flop, a
block RAM output, a written distributed RAM or a PLL lock output in one
domain, and ends through logic alone at a register input (data, clock
enable, set or reset, memory port) in another. The delay of a path is the sum
of the greatest SDF values of its clock-to-output, net and cell delays. The
domain pairs are matched to the crossing table of the specification (section
10), which is read on every run. The check fails on:

* a domain pair that no row lists;
* an endpoint that is neither a synchronizer's first stage nor a register
  that the method of one of the pair's rows guards;
* a path longer than the bound of the row that accepts its endpoint;
* a table row it cannot parse, an unknown domain in the table, a missing file
  or report section, an unknown cell type or a combinational loop.

A synchronizer's first stage is a flip-flop named ``stage`` or ``<name>_meta``
as in the RTL's ``async_reg`` chains, fed straight from a flop of the other
domain and driving only flops of its own domain. The registers that a method
guards are listed in the following table. A rule applies when its word
appears in the row's Method column.

======================  =========================  ======================  ==============================================
Kind                    Method word                Register                Reason
======================  =========================  ======================  ==============================================
FIFO read capture       ``FIFO``                   ``read_word`` of        a word is read only after its write pointer
                                                   ``async_fifo``          has crossed the Gray synchronizer
Held word capture       ``config_cdc``             ``dst_data``            the word is stable from the request toggle
                                                                           until the acknowledge returns
Command capture         ``handshake``              ``command`` of          the same, for the held command
                                                   ``command_rx``
Reply capture           ``handshake``              ``reply_copy`` of       the held reply is stable from its toggle
                                                   ``ethernet_port``       until the transmit side returns it
Reset synchronizer      ``reset_sync``             every stage, reset pin  asserted asynchronously, released through
                                                                           three stages
Deserializer control    ``asynchronous controls``  camera IOLOGIC, reset   changed only while the edge clock is stopped
Status reply            ``reply register``         ``read_value``          the lock bits are levels
======================  =========================  ======================  ==============================================

A block RAM written in one domain and read in another must sit in
``async_fifo`` or ``camera_fifo``, and its pair must have a row whose method
names a FIFO. Paths into the registers of the SDRAM clock and RGMII transmit
clocks are pin paths, listed as ``pin clock`` with their delay, and a fabric
register on one of those clocks fails. The worst delay of each pair is
compared with nextpnr's own cross-domain paths in ``report.json`` and the
log. A pair that nextpnr lists and the traversal misses fails, and so does a
nextpnr path longer than the worst one found. The PLL lock outputs form a
source domain of their own, which the table calls ``PLLs``.

The SDF has no arc from the write clock of a distributed RAM to its output, so
a path out of one starts at the RAM output. Global clock nets carry no delay
in the SDF, so the bound covers the data path only.

4.2 Pin Delays
--------------

``scripts/io_delays.py`` reads every ``LOCATE`` pin of the constraint file
and sorts it into one of 14 interfaces by name. For each pin it follows the
routed paths from the pad to every first register or clock input, and back
from the pad to every last register, through logic and through IOLOGIC that
is not in a register mode. An IOLOGIC in a register mode (``IDDRX1_ODDRX1``,
``IREG_OREG``, ``IDDRXN``, ``ODDRXN``) is itself the first or last register,
so fabric and IOLOGIC pin registers are both handled. The script prints, per
interface, direction and clock, the least and greatest path delay over the
pins and SDF corners and the insertion delay of the clock at the register. A
pin driven by a constant is listed as such. The script fails on a pin that
falls in no interface or in two, a pin with no pad cell or with no routed
path, an interface with no pin, an unknown IOLOGIC mode and a missing SDF
delay. ``--only-listed`` drops the last rule for test designs.

The figures hold no input or output buffer delay, because the SDF gives the
pad cells no arc, and no global clock net delay. An IOLOGIC register has no
clock-to-pad arc or pad setup arc in the SDF, so its path ends or starts at
the IOLOGIC pin.

4.3 Self-Test
-------------

The ``routed-faults`` stage of ``make test`` runs
``scripts/test_routed_checks.sh``. It synthesizes, places and routes the
design in ``tests/cases/crossing/`` (one flag from ``eth_a_rxc`` into a
two-stage synchronizer on ``eth_b_rxc``), once clean, once with a planted
unsynchronized capture and once with a held reply copied whole after its
toggle has crossed, in about 20 s. Both checks must pass on the clean run and
its table (``crossings.rst``). The reply run must pass with its own table
(``reply_crossings.rst``) once every cell's source is set to
``rtl/net/ethernet_port.v``, which is where the reply capture rule applies.
Every case below must fail with its message.

=========================  ==================================================
Case                       Planted fault
=========================  ==================================================
crossing-unsynchronized    a second register takes the flag with no synchronizer
crossing-tight-bound       the row's bound set to 0.1 ns
crossing-unknown-pair      the row lists the pair the other way round
crossing-unparsed-row      the bound without its unit
crossing-unknown-domain    a domain name that the map does not hold
crossing-no-section        the table's section title changed
crossing-missing-delay     the SDF delay of the synchronizer's input net removed
crossing-unknown-cell      one cell type renamed in the routed netlist
crossing-nextpnr-longer    nextpnr's cross-domain path made longer than the SDF's
crossing-nextpnr-extra     nextpnr's log names the pair the other way round
crossing-missing-report    ``report.json`` removed
crossing-reply-other-file  the reply capture left in the test design's own file
crossing-reply-renamed     the reply capture register renamed
crossing-reply-method      the reply row's method without the word handshake
pins-missing-delay         the SDF delay of the ``led`` pad net removed
pins-unplaced              a constraint pin with no pad cell
pins-no-interface          a constraint pin that no interface names
pins-all-interfaces        the test design checked without ``--only-listed``
=========================  ==================================================

4.4 Results on Run 5
--------------------

Both scripts were run with ``make routed-checks`` on the four routed seeds of
run 5 (commit 46e5947), in 158 s. The pin delays pass on every seed. The
crossing check fails on every seed, with 219, 220, 219 and 219 problems. On
each seed the worst delay of every pair equals nextpnr's own cross-domain
path, and nextpnr lists no pair that the traversal misses. The results of
seed 1 per pair are given below (ns).

=========  ============  ==============  =========  =====  =======
From       To            Rows            Endpoints  Worst  Verdict
=========  ============  ==============  =========  =====  =======
cam_a      search        1               12         1.295  pass
cam_a      sys           12,15,16,22     16         1.313  pass
check      search        18,21           25         3.766  fail
check      sys           6,21            25         3.768  fail
eth_a_rx   sys           7,14            172        1.528  pass
pll        check         none            3          8.559  fail
pll        search        none            3          7.844  fail
pll        sys           22              7          7.595  fail
search     cam_a         none            12         1.110  fail
search     check         5,21            24         5.307  fail
search     sys           2,4,11,13,21    106        3.964  fail
sys        cam_a         19,20           103        3.902  fail
sys        check         9,19,21         34         4.370  fail
sys        eth_a_rx      8,19            85         3.883  pass
sys        search        3,10,17,19,21   76         5.415  fail
=========  ============  ==============  =========  =====  =======

Camera B and port B give the same verdicts as A. The failures fall into four
groups:

* The table lists no row for the camera FIFO's read pointer back into the
  camera domain (search to cam_x, 12 endpoints) and none for the PLL lock
  into the search and check reset synchronizers. Row 22 covers the lock only
  for the reply register, not for the sys reset synchronizer it also feeds.
* The sys reset clears the camera FIFO's write side and the clock monitor's
  edge counter asynchronously, with no reset synchronizer in the camera
  domain (96 endpoints per camera, all but one in these two blocks). Rows
  19 and 20 do not cover this.
* The reset-state synchronizers inside ``async_fifo`` take
  ``rd_rst || rd_hold_count != 0`` through one to three LUTs, so a glitch of
  the decode can be captured (20 endpoints, every FIFO).
* On seed 2 the lock of the lower-right PLL reaches its synchronizer in
  8.016 ns, over the 8.0 ns bound of row 22.

5. CI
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
``routed-faults``  ``scripts/test_routed_checks.sh``                          1 min
``floorplan``      ``scripts/test_region_check.py``                           10 s
``region-repair``  ``scripts/test_region_repair.py``                          2 min
``timing-report``  ``scripts/test_timing_report.py``                          10 s
``synth-summary``  ``scripts/test_synth_summary.py``                          10 s
``mutate-rules``   ``scripts/test_mutate.py``                                 10 s
``model-check``    ``make -C model all check``                                3 min
``model-tests``    ``make -C model/tests``                                    3 min
``sim-models``     ``sim/models/tests/run_tests.sh``                          1 min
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

6. Planted Faults
=================

CI plants faults in copies of the tree and fails unless the row's check catches
each one. The table ``tests/cases/mutations.tsv`` holds one row per fault with
the columns ``id``, ``file``, ``line``, ``original``, ``operator``,
``mutated``, ``check`` and ``status``. The status is ``planted``, or
``equivalent:`` followed by the reason the fault cannot change behaviour.

``scripts/mutate.py draw --class CLASS --count N --seed S`` draws seeded random
lines from the files of one class and appends rows. With ``--file PATH`` the
lines are drawn from that file alone, and ``--match PATTERN`` keeps only its
lines in which the regular expression is found, so a changed unit can get a row
of its own. The line is still drawn at random among those left. The operator of
each row is drawn from the fixed list below among those that apply to the line,
and its check is the fastest one that covers the file: the pin check for the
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
check on its copy, four at a time (``--rows ID ...`` runs the named rows alone,
with the baselines of their checks). A row is caught only when its check ends
and fails by its own verdict, a non-zero exit. A check that runs past the time
limit (``--limit``, 3,600 s, above every wall-clock limit that a bench sets
itself, of which the full-height search-path run's 3,000 s is the longest) or
is killed by a signal gives
no verdict. It runs again alone after the others, and the run fails when it
gives no verdict again. A fault that hangs a simulation is caught by the
bench's own watchdog or wall-clock limit, which fails the bench. The run also
fails when a planted row is missed, when a row's
line is gone or no longer builds, when a baseline fails, when fewer than three
rows are planted, and when no planted row lies in the constraints or the flow
settings. The synthesized netlist of the working tree is copied into each tree,
so a fault in the packing settings repacks without synthesizing again.

The table is committed before any run and later draws only append rows. A row
leaves the table only through ``scripts/mutate.py prune``, which removes the
rows whose line is gone or that no longer build. A fault shown to be equivalent
stays in the table with its reason, and another row is drawn in its place.

7. Measured Runs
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
