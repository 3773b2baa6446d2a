Register port bound and make signoff's bad inputs
=================================================

Two checks were weaker than the documents said. The register port's inputs were bounded alone,
so nothing timed the data against the qualified capture, and ``make signoff`` ran neither the
clock check's bad inputs nor the tree stage's clock check, and gave the derate check no bad input
at all. Both are mended here, and the block was built again from a clean checkout on the new
constraints (runs grt-register-bound to signoff-register-bound).

The register port bound
-----------------------

The front end loads ``reg_we``, ``reg_addr`` and ``reg_wdata`` at the ``reg_clk`` edge after the
second synchronizer stage shows ``reg_req`` high, the third edge after ``reg_req`` reaches the
first stage and so at least 20 ns after it (``dme_reg_front``, the access registers loaded in
state READY). The master may change those inputs together with ``reg_req`` (interface
specification, section Register handshake). The constraints bounded every register input alone
to 40 ns from its pin. A layout with 0.5 ns on ``reg_req`` and 25 ns on ``reg_wdata[3]`` met
that bound and captured the old bit.

constraints/register_port.sdc now bounds each register input to one ``reg_clk`` period
(``set_max_delay $reg_clk_period``, 10 ns), with the reason beside it, and keeps 40 ns on
``reg_ack`` and ``reg_rdata``, which the master samples at least 40 ns after ``reg_ack`` rises.
The locked ``max_delay_ns`` of 40 is a ceiling. The integration notes, section Timing at the
ports, give the skew that the chip may leave between ``reg_req`` and the data at the pins
(9.5 ns). The rule rests on the capture edge of the RTL and on the bound; no timing simulation
drives the data late against ``reg_req``.

``make report-timing`` now reads the worst path from each register input at every mode and
corner, with its arrival, its bound (the required time plus the register's setup) and its slack,
and fails on an input bounded to more than one ``reg_clk`` period, on one timed to a clock edge,
or when no input reaches a register. tests/cases/register_bound/loose.sdc bounds
``reg_wdata[3]`` to 40 ns again. On the tree stage's database the test in ``make test-checks``
gets exactly this failure::

    FAIL register inputs: func SS_eol reg_wdata[3] is bounded to 40000.0 ps, over one reg_clk period (10000.0 ps)

26 of the 42 register inputs reach a register; ``reg_wdata[31:16]`` are read by nothing (the
sign-off configuration lists them as unread).

make signoff's bad inputs
-------------------------

``OWN_CHECKS`` in the Makefile now holds ``test-checks`` (the bad inputs of the clock check, the
timing report and the cell check), ``check-clocks-cts`` and the new ``check-derates-bad``. The
last runs the derate check on run-time copies of the constraints and the grade constants, once
with the aged SRAM late derate given as the fresh one (1.10 at ``SS_eol``) and once with a corner
SDC that drops the SRAM derates. Each must stop the check (FLW-0050) on exactly the rows that it
spoils, 2 and 24 (4 minutes on the synthesized netlist)::

    func       SS_eol   sram_late     1.1000   1.1500 FAIL
    scan_shift SS_eol   sram_late     1.1000   1.1500 FAIL

``make -n -B signoff`` now prints the commands of all three. On the tree stage's database of this
build, ``make test-checks`` passed its 19 tests (247 s), and ``make check-clocks-cts`` fails as
on run grt-fourth-pass, with the same figures: 2 tree pins over 50 ps at SS, worst 70.8 ps at
``clkbuf_split_22/A`` (65.6 ps at TT, 64.2 ps at FF), and 56.2 ps of spread with the SRAM pins at
``SS_eol``. That miss is listed in signoff/pending as ``clock_slew_cts``.

The rebuild
-----------

The new constraints change an input of every stage, and the machine's build folder was empty, so
the block was built from the checkout of commit bc43651 (``make eco`` with
``GRT_DETOUR_RATIO=6.0``, as the fourth pass), at 8 threads and 12 for detailed routing and the
ECO stage. The RTL and every flow script are those of the fourth pass.

==============  =======  ==============  =======
Stage           seconds  Stage           seconds
==============  =======  ==============  =======
synth           94       grt             699
check_derates   121      drt             4,538
floorplan       14       eco (2 rounds)  7,320
scan, pdn       103      final           207
place           1,109    views           769
cts             518
cts_repair      320
==============  =======  ==============  =======

Placement and the clock tree came out as in the fourth pass: ``make check-clocks-cts`` gives the
same figures to 0.1 ps. The global route did not (run grt-register-bound): setup +5.1 ps and hold
+14.9 ps on global routes (+5.9 and +14.7 ps on grt-fourth-pass), 8 tree nets over 40 ps at a
sink (9), and ``clknet_split_59`` at 1.86 times its pins' tree (1.7). The detailed route (run
drt-register-bound) left 2 router markers on ``net46729``, Metal Spacing on M4 at x 161.555 um
against the notch's west edge, like the fourth pass's 2 on ``net48318``.

The ECO stage (run eco-register-bound) ran its two rounds on one script, with the outline
keep-outs from its first round, and ended with every limit met (``build/flow/eco/rounds.txt``:
rounds 2, verdict done). The ECO check at each step:

=======================================  ==================  ==================  ==================
Figure (the ECO check on routed wires)   before round 1      after round 1       after round 2
=======================================  ==================  ==================  ==================
setup WNS / TNS at ``SS_eol``            -18.1 / -53.6 ps    -12.2 / -23.6 ps    **+7.6** / 0 ps
setup WNS at ``FF_eol``                  +172.4 ps           +177.1 ps           +177.2 ps
hold WNS at ``SS_eol`` / ``FF_eol``      +4.0 / +4.6 ps      +11.6 / +6.2 ps     +10.8 / +6.0 ps
data pins over 80 ps at ``SS_eol``       234                 4 (88.3 ps)         **0**
router markers                           2                   **0**               0
tree pins over 50 ps at SS (listed)      2                   2 (54.7 ps)         2 (54.7 ps)
cells added / resized / swapped          \                   104 / 10 / 46       4 / 1 / 8
nets routed again                        \                   320                 27
=======================================  ==================  ==================  ==================

Round 1 put repeaters on 5 routed detours (FLW-0272; the worst 121.0 ps at ``place37133/A``, on a
net routed 97.3 um for a 37.4 um half-perimeter) and drew 3 keep-out strips beside the routing
stage's markers (FLW-0273, M3 to M5 at x 161.322 to 161.622 um), which cleared them. Its repair
estimated +10.2 ps at ``SS_eol`` and came out at -12.2 ps routed, on the extension reader's path
from ``returned[35]`` to ``compared[12]`` as in the fourth pass. Round 2 swapped 8 thresholds on
that path and put 4 buffers on slew misses, and came out +7.6 ps against an estimate of +10.1 ps.

Sign-off (run signoff-register-bound)
-------------------------------------

``make final`` streamed the ECO stage's database, and ``signoff run signoff/dme.toml --record -j 8
--out build/signoff/full`` ran on it beside ``make views`` and the project's checks (about 30
minutes)::

    SIGNOFF PASS dme: 29 passed; not applicable: frozen, antenna, levels, faults, record

WNS in ps by the command, with TNS 0 at every corner in both modes. Scan-shift hold equals
functional hold at every corner.

==========  ===========  ==========  ============
Corner      func setup   func hold   shift setup
==========  ===========  ==========  ============
SS          +41.5        +27.9       +6,600.1
SS_eol      **+7.6**     +10.8       +6,583.8
TT          +140.3       +19.1       +6,701.4
TT_eol      +118.3       +7.3        +6,690.5
FF          +194.8       +12.5       +6,757.0
FF_eol      +177.2       **+6.0**    +6,749.7
==========  ===========  ==========  ============

=========================================  ====================  ======================
Figure                                     signoff-fourth-pass   signoff-register-bound
=========================================  ====================  ======================
setup / hold WNS                           +6.8 / +5.6 ps        +7.6 / +6.0 ps
skew (the command)                         52.8 ps               50.9 ps
spread with the SRAM pins, ``SS_eol``      69.3 ps               67.3 ps
port skew                                  24.2 ps               24.2 ps
register clock pins, TT                    26.5 ps               24.2 ps
tree pins over 50 ps at SS                 1 (54.5 ps)           2 (54.7 ps)
trunk nets on M2 to M4 beyond pin access   52 (430.3 um)         56 (411.0 um)
worst data pin                             72.0 ps               74.1 ps
DRC / LVS                                  0 / 0                 0 / 0 over 91,727 nets
drop VDD / VSS                             1.366% / 1.487%       1.363% / 1.487%
cells (logic cells)                        90,155 (60,754)       90,129 (60,754)
utilization / SLVT                         55.9% / 1.1%          55.9% / 1.0%
=========================================  ====================  ======================

The new bound is in force at every mode and corner. ``make report-timing`` reads 26 register
inputs against a bound of 10,000 ps, the worst ``reg_addr[5]`` into
``u_reg_front.access_addr[5]``::

    mode       corner  inputs   arrival     bound     slack  input -> register
    func       SS_eol   26/42      89.4   10000.0    9885.2  reg_addr[5] -> u_reg_front.access_addr[5]$_DFFE_PP_/D
    func       FF_eol   26/42      45.7   10000.0    9938.8  reg_we -> u_reg_front.access_we$_DFFE_PP_/D

Project checks
--------------

The checks of ``make signoff`` ran with ``make -k`` on the same database:

- pass: ``check-derates``, ``check-derates-bad``, ``test-checks``, ``report-timing`` (the
  functional mode equals the command at every corner), ``check-cells`` (SLVT 1.0%,
  utilization 55.9%), ``report-detours`` (13 nets over 2.5 times, none unrouted), ``scan-shift``
  and its broken chain, ``four-state-gate`` and its unreset case, ``report-clock-wires-cases``,
  ``eco-check-broken``, ``views-sdc-changed`` and ``views-liberty-perturbed`` (the SDC views equal
  the sources in 12 mode and corner pairs; 604 stream port arcs within 0.98% of the block).
- fail: ``check-clocks`` (2 tree pins over 50 ps at SS, 54.7 ps at ``clkbuf_split_47/A`` and
  50.7 ps at ``clkbuf_split_9/A``; 56 trunk nets on M2 to M4 beyond pin access, up to 41.5 um on
  ``clknet_split_2``; the spread with the SRAM pins, 67.3 ps, passes), ``check-clocks-cts`` (2 tree
  pins over 50 ps on placement estimates, 70.8 ps), ``report-clock-wires`` (239 trunk nets with
  wire below M5 beyond pin access) and ``report-clock-wires-grt`` (30 trunk nets with M2 to M4
  guides, 432.1 um on M4).

``eco-check-broken`` first failed on this database before it judged anything: the worst hold
endpoint's clock net has a hierarchical name, which the database and the SPEF escape
differently, so the script that spoils the SPEF found 27 of its 28 nets. It now compares names
without their escapes, and the check stops on every spoiled limit as required.
