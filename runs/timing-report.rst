Timing report
=============

The block is timed in both modes at the three process corners, each fresh and at end of life,
from the routed database of run signoff-register-bound (the clean rebuild on the register
port's bound, streamed from the ECO stage's database by ``make final``) and the SS, TT and FF extractions of the
hand-off views. Each mode reads the files that sign-off reads for it: constraints/func.sdc with
constraints/signoff/func_static.sdc (``test_mode`` held at 0) for func, and
constraints/scan_shift.sdc for scan_shift. Clocks are propagated, and recovery, removal and clock
gating checks count with setup and hold.

::

    CHECK_DB=build/flow/final/dme.odb CHECK_SPEF=build/flow/views/spef_CORNER/dme_CORNER.spef \
      CHECK_OUT=build/checks/timing openroad -no_init -no_splash -exit flow/report_timing.tcl

It passed (``make report-timing``)::

    PASS timing at every corner, report in build/checks/timing/timing.rpt

The worst slacks in ps, beside those of the sign-off command in run signoff-register-bound.
Every TNS is zero.

==========  ========  ===========  ==========  ===============  ==============
mode        corner    setup WNS    hold WNS    setup, sign-off  hold, sign-off
==========  ========  ===========  ==========  ===============  ==============
func        SS        +41.5        +27.9       +41.5            +27.9
func        SS_eol    +7.6         +10.8       +7.6             +10.8
func        TT        +140.3       +19.1       +140.3           +19.1
func        TT_eol    +118.3       +7.3        +118.3           +7.3
func        FF        +194.8       +12.5       +194.8           +12.5
func        FF_eol    +177.2       +6.0        +177.2           +6.0
scan_shift  SS        +6,688.6     +27.9       +6,600.1         +27.9
scan_shift  SS_eol    +6,661.5     +10.8       +6,583.8         +10.8
scan_shift  TT        +6,773.1     +19.6       +6,701.4         +19.1
scan_shift  TT_eol    +6,753.2     +7.3        +6,690.5         +7.3
scan_shift  FF        +6,819.9     +14.0       +6,757.0         +12.5
scan_shift  FF_eol    +6,805.1     +7.0        +6,749.7         +6.0
==========  ========  ===========  ==========  ===============  ==============

The report lists the worst path of each mode, corner and side, and keeps the three worst paths
of each path group in full under sessions/. The binding paths in the functional mode::

    func       SS_eol  setup       7.6  u_encoder_core.u_extension.returned[33]$_DFFE_PP_/QN -> u_encoder_core.u_extension.compared[10]$_DFFE_PP_/D
    func       TT_eol  hold        7.3  u_loader.write_data[12]$_DFF_P_/QN -> u_loader.read_position[14]$_DFFE_PN_/SI
    func       FF_eol  hold        6.0  u_encoder_core.u_lookup.u_window_buffer.g_slot[3].word[7]$_DFF_P_/QN -> u_encoder_core.u_lookup.u_window_buffer.g_slot[2].word[7]$_DFF_P_/D

The report also gives the worst register input of each mode and corner against its bound of one
``reg_clk`` period (``reg_addr[5]``, 89.4 ps of 10,000 ps at SS_eol; runs/register-bound.rst).

In the functional mode the report equals the command at every corner. In the shift mode it reads
55 to 89 ps more setup slack and up to 1.5 ps more hold slack at TT, FF and FF_eol, for the cause given
below (section Shift mode against sign-off): the kit's clock gate models stop the rising edge at
every gate with ``scan_en`` held at 1.

The sections below were written on the database of run signoff-eco-port-open (second pass) and
still describe the script and the shift mode.

Script changes
--------------

Before this run the functional mode read constraints/func.sdc alone, and the report named only
the endpoint of a failing path. The script now takes each mode's files from signoff/dme.toml,
enables the recovery, removal and gating checks, and lists the start and end of the worst path
of all 24 mode, corner and side pairs. On this database the 24 figures are the same as in the
script's earlier run beside run signoff-eco-port-open: holding ``test_mode`` at 0 removes only
the scan reset bypass, which sets no worst path.

Shift mode against sign-off
---------------------------

In the functional mode the report gives the command's figures at every corner. In the shift mode
it reads up to 18.0 ps more hold slack (at SS_eol) and 82 to 149 ps more setup slack. The cause
is in the kit's clock gate models. Each ICG cell has an unconditional arc from ``CLK`` to
``GCLK``, which carries both edges, and conditional arcs that carry the falling edge alone, one
of them with ``when : "(ENA) + (!ENA * SE)"``. With ``scan_en`` held at 1 that condition is true,
so OpenSTA disables the unconditional arc in its favour, and the rising clock edge stops at
every clock gate. The flip-flops behind the gates then see no active edge in shift, and their
paths are not timed. The command's own copies of the SEQ libraries (build/signoff/full2/liberty)
have those ``when`` lines removed, so it times them: its worst shift hold, +8.2 ps at SS_eol, is
the path from ``u_ref_bank[7]`` into ``g_bank[7].ext_word[115]``, clocked through
``clkgate_clone_75``.

The same models move the shift budgets' reference registers. Reading the sources unchanged, the
timer takes the mean clock arrival over the ungated registers alone and picks other registers
than the command, which picks those of the functional mode at every corner. The shift worst
setup path starts at ``scan_in[4]``, so it moves with them: the hand-off SDC view, which keeps
the command's registers, reads +6,758.6 ps at SS_eol in shift against the report's +6,690.3 ps.

This is not fixed. The report would need the clock gate models without those conditions, which
means a changed copy of the kit's Liberty, so its shift-mode figures leave the gated flip-flops
out and are not a sign-off figure.

Views of the same database
--------------------------

The views stage's own checks ran on the same database and extractions (run signoff-register-bound).
The SDC view of each mode (views/sdc/dme_func.sdc and dme_scan_shift.sdc) read without a warning
at all six corners, and the worst slacks and TNS read with it matched those read with the source
files to 0.001 ps in all 12 mode and corner pairs (func at SS_eol: setup +7.561 ps, hold +10.786
ps). The Liberty view at SS_eol was checked against the block's own timing on 152 setup, 152 hold
and 300 clock-to-output arcs of the stream ports: the worst difference was 0.00% on the input
arcs and 0.98% on the outputs, against the stage's 2% stop. No arc of the model has its worst
path start or end at an SRAM. The checks' bad inputs (a copy with the input stream budget moved
from 450 to 440 ps, FLW-0307, ``make views-sdc-changed``; a copy of the Liberty view with its
stream-port arcs 5% longer, FLW-0313, ``make views-liberty-perturbed``) are run in the same make
call; their outcome is in runs/register-bound.rst, section Project checks.
