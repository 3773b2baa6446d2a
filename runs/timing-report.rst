Timing report
=============

The block is timed in both modes at the three process corners, each fresh and at end of life,
from the routed database of run signoff-third-pass (the third pass, streamed from the ECO stage's
saved database) and the SS, TT and FF extractions of the hand-off views. Each mode reads the files
that sign-off reads for it: constraints/func.sdc with constraints/signoff/func_static.sdc
(``test_mode`` held at 0) for func, and constraints/scan_shift.sdc for scan_shift. Clocks are
propagated, and recovery, removal and clock gating checks count with setup and hold.

::

    CHECK_DB=build/flow/final/dme.odb CHECK_SPEF=build/flow/views/spef_CORNER/dme_CORNER.spef \
      CHECK_OUT=build/checks/timing openroad -no_init -no_splash -exit flow/report_timing.tcl

It failed on setup in the functional mode at SS_eol, as the command does:

::

    FAIL setup: func SS_eol worst slack -3.1 ps, under 0 ps, at u_encoder_core.u_extension.compared[10]$_DFFE_PP_/D

The worst slacks in ps, beside those of the sign-off command in run signoff-third-pass. Setup
at SS_eol has a TNS of -9.9 ps over 5 endpoints; every other TNS is zero.

==========  ========  ===========  ==========  ===============  ==============
mode        corner    setup WNS    hold WNS    setup, sign-off  hold, sign-off
==========  ========  ===========  ==========  ===============  ==============
func        SS        +44.6        +24.1       +44.6            +24.1
func        SS_eol    -3.1         +7.7        -3.1             +7.7
func        TT        +148.1       +16.3       +148.1           +16.3
func        TT_eol    +128.3       +4.3        +128.3           +4.3
func        FF        +202.6       +13.9       +202.6           +13.9
func        FF_eol    +185.7       +6.3        +185.7           +6.3
scan_shift  SS        +6,697.9     +24.3       +6,600.8         +24.1
scan_shift  SS_eol    +6,671.3     +8.0        +6,585.9         +7.7
scan_shift  TT        +6,778.4     +17.3       +6,692.1         +16.3
scan_shift  TT_eol    +6,759.2     +5.3        +6,680.5         +4.3
scan_shift  FF        +6,823.2     +14.2       +6,744.4         +13.9
scan_shift  FF_eol    +6,808.1     +8.8        +6,736.8         +6.3
==========  ========  ===========  ==========  ===============  ==============

The report lists the worst path of each mode, corner and side, and keeps the three worst paths
of each path group in full under sessions/. The binding paths in the functional mode::

    func       SS_eol  setup      -3.1  u_encoder_core.u_extension.returned[35]$_DFFE_PP_/QN -> u_encoder_core.u_extension.compared[10]$_DFFE_PP_/D
    func       TT_eol  hold        4.3  u_encoder_core.u_lookup.u_window_buffer.g_slot[5].word[11]$_DFF_P_/QN -> u_encoder_core.u_lookup.u_ring.lengths[3][7]$_DFFE_PP_/SI
    func       FF_eol  hold        6.3  u_encoder_core.u_selector.ev_close_len[2]$_DFF_P_/QN -> u_encoder.event_close_len[2]$_DFF_P_/D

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

The views stage's own checks ran on the same database and extractions. The SDC view of each
mode (views/sdc/dme_func.sdc and dme_scan_shift.sdc) read without a warning at all six corners,
and the worst slacks and TNS read with it matched those read with the source files to 0.001 ps
in all 12 mode and corner pairs (func at SS_eol: setup +4.686 ps, hold +3.860 ps). The Liberty
view at SS_eol was checked against the block's own timing on 152 setup, 152 hold and 300
clock-to-output arcs of the stream ports: the worst difference was 0.00% on the input arcs and
0.77% on the outputs, against the stage's 2% stop. A copy with the input stream budget moved
from 450 to 440 ps fails the SDC check (FLW-0307, ``make views-sdc-changed``), and a copy of the
Liberty view with its stream-port arcs 5% longer fails the Liberty check on 604 of 604 arcs
(FLW-0313, ``make views-liberty-perturbed``). No arc of the model passes through an SRAM.
