Piton-HKC checks
================

The sign-off command measures timing, the layout, the power grid and the testbench. The three manufacturability
rules and the targets that it does not measure are checked by the project's own scripts in ``checks/``. Each script
prints one line, ``CHECK name PASS figure`` or ``CHECK name FAIL figure``, and exits non-zero when it fails. A
missing file, a line it cannot parse, an empty result or a tool that stops is a failure too, never a pass.

``checks/run_all`` runs every check on the flow's build folder and prints their lines, and ``make signoff`` calls
it. The layout checks read the DEF in OpenROAD's Python with the kit's technology, cell (LVT, RVT and SLVT) and
SRAM LEFs. The timing checks read the same DEF in OpenROAD with the corner's Liberty files, the mode's SDC and the
SPEF. The two simulations run in the project's simulator through the command that tools/ gives (``SIMULATE``).

Manufacturability rules
-----------------------

Clock layers (``rule_clock_layers.py``)
    Reads the routed DEF. The clock nets are found by tracing from the ``clk`` and ``s_axi_aclk`` ports, or from
    the ports or nets named after the DEF, through buffers, inverters and clock gates. A leaf net ends only on
    register, SRAM and clock-gate clock pins (a dummy load of the tree builder, a buffer with nothing on its
    output, counts as a leaf). A macro's ``clk``, ``rclk`` or ``wclk`` pin is an SRAM clock pin, unless the macro
    is a hard block named with ``--block``. Such a block has its own tree, so the net into any of its pins is a
    tree net. Every other clock net is a tree net, the port nets included. Every wire segment of a tree net must
    be on M6 or M7. Vias and the router's patches are not wires. The wiring of a tree net below M6 is grouped into
    connected stubs, and each stub must touch a pin of the net (a port or an instance pin) and hold at most
    0.5 um of wire, about ten M4 or M5 tracks. A stub that touches no pin, a longer stub and a tree net without
    wiring are violations, reported with net, layer and place. The script lists the macro clock pins that it
    reached, with their kind, and a block named with ``--block`` whose pins it does not reach makes it fail.

Padding (``rule_padding.py``)
    Reads the placed and the routed DEF. A cell needs padding when its LEF macro has five or more pins that are not
    power or ground, which takes in every scan flop (D, SI, SE, CLK, QN). The site next to each side, in the cell's
    row, must hold no cell other than a filler. Fillers are the kit's macros of class CORE SPACER (the FILLER and
    DECAP cells). A tap cell is a cell, so a tap beside a padded cell is a violation. A row end, a gap between
    cut rows and the edge of a macro or hard block count as free, and macros and hard blocks are not judged
    themselves. Rows are counted from the lowest one, so a chip's rows may start at any height. Violations are
    reported with cell, side and neighbour.

Reserved M7 tracks (``rule_m7_tracks.py``)
    Reads the routed DEF. The DEF must have exactly one vertical track statement on M7
    (``TRACKS X 16 DO 4284 STEP 64 LAYER M7`` in the current floorplan). Tracks are numbered from the first one of
    that statement, and tracks 0, 4, 8 and so on are reserved, 1,071 of them at a pitch of 0.256 um. This is the
    numbering that the floorplan script uses for its obstructions and the power grid. A reserved track is its centre
    line widened to the M7 minimum width (0.032 um). No M7 shape may overlap it: signal and clock wires, the router's
    patches, the M7 boxes of vias (the top of a via6 and the bottom of a via7), special wires and via stacks,
    ports, fill, and cell or macro shapes on M7. Shapes are taken at their drawn extent (width and end extensions,
    via enclosures). A shape that only touches the band's edge does not overlap it. The grid must start 0.016 um
    from the die's west edge with a step of 0.064 um, because the chip counts the reserved tracks on that grid.

Chip-level runs
    The chip runs the same three scripts on its own routed DEF, in which ``hkc`` is a hard macro. ``--lef FILE``
    (repeatable) reads further LEF files after the kit's, such as the block's abstract. The kit's technology LEF
    has no OVERLAP layer, so the scripts add it first and the abstract's L outline is kept. With ``--block hkc``
    the reserved-track script judges the chip instead of the block. Over each placed ``hkc``, within its L outline
    or its bounding box when the abstract gives no outline, every chip M7 shape must lie within the band of a
    reserved track or within one of the block's M7 pins. The reserved tracks are counted from the block's origin
    and orientation on the grid above, and each must fall on the chip's own M7 track grid. A block turned by
    90 degrees is a violation. The block's wires and obstructions are not read. ``tests/cases/chip_rules/run``
    writes a small chip around one ``hkc`` with ``make_chip.py`` and runs the three scripts on it. The good chip,
    in R0 and in MY, passes all three. Each bad variant fails exactly one script and passes the other two: the
    net into ``hkc/clk`` on M3, a chip M7 wire over the block one track off a reserved one, the block half a track
    off the chip's grid, and an inverter against a scan flop.

Targets
-------

Skew (``skew.py``)
    Reads the routed DEF, its SPEF and the functional SDC in one OpenROAD session for each of SS and FF, with the
    clocks propagated and the SDC's derates. Without a SPEF the placement estimate is used, and the result line
    says so. The clock arrival is the late arrival of the rising edge at each register clock pin, SRAM clock pins
    included. The skew of ``clk`` (latest less earliest) must be at most 80 ps. A register is on a port path when
    its D is reached from ``req_*``, ``rpt_ready`` or an ``s_axi_*`` input (``s_axi_aresetn`` included), or when it
    drives ``rsp_*``, ``rpt_*`` or an ``s_axi_*`` output. Each such register must lie within 30 ps of the mean
    arrival over all registers of its own clock.

SLVT share (``vt_ratio.py``)
    Reads the routed netlist (or a DEF). SLVT cells (master name ending in ``_SL``) must be at most 32% of the
    standard-cell instances. Taps (CORE WELLTAP), fillers and decaps (CORE SPACER) and macros are not counted. A
    cell that is not in the kit's LEFs is a failure.

Utilization (``utilization.py``)
    Reads the routed DEF. The DEF holds the die as the L polygon but no core outline. The core is the L inset by
    the core margin, which is read as the offset of the first row from the die's corner (1.08 um, as the floorplan
    script sets it), and every row must lie inside it. Standard cells, taps and macros over that core must come to
    52% within 2 points, the band that the floorplan check holds the placed design to, because the clock tree and
    timing repair add cells after the outline is fixed. Fillers and decaps are not counted.

Clock-path slew (``clock_slew.py``)
    Reads the SDCs in constraints/. Only a ``set_max_transition`` with ``-clock_path`` gives it a limit, and when
    no SDC has one it passes with the line ``no clock-path slew limit in the SDC``. With a limit it reads the routed
    DEF and SPEF at SS and FF in both modes, traces each limited clock from its source port through buffers,
    inverters, clock gates and muxes, and compares the slew at every pin of the tree (cell inputs and outputs,
    register and SRAM clock pins) with the limit of its clock.

Scan shift (``scan_shift.py``)
    Reads the stitched netlist. Each chain is traced from ``scan_out[i]`` back to ``scan_in[i]`` through scan
    flops, buffers and inverters, and the inversions on it are counted. Every scan flop must lie on exactly one
    chain, chains 0 to 14 must be clocked from ``clk`` and chain 15 from ``s_axi_aclk``. The netlist is then cut to
    the fan-in of every scan input, scan enable and clock pin, which keeps the scan enable tree, the clock trees
    and the clock gates. The D pins and clock-gate enables are left open, so they read X. The cut netlist runs with
    the project's own functional models (``checks/models/scan_cells.v``) and ``scan_shift_tb.sv``, which hold
    ``scan_en`` at 1, clock both domains at 100 MHz and shift a pseudo-random stream into every chain for the
    longest chain's length plus 256 cycles. The last 256 bits out of each chain must equal the bits sent, inverted
    where the chain inverts. The line gives the 16 chain lengths.

Four-state reset (``xprop.py``)
    Reads the RTL of the design file with the project's SRAM and clock-gate models and ``xprop_tb.sv``. The bench
    starts every register unknown, holds ``rst_n`` low for 4 ``clk`` edges and ``s_axi_aresetn`` for 2
    ``s_axi_aclk`` edges from time 0, and then runs 400 ``clk`` cycles with requests, reports and AXI accesses.
    ``rsp_valid``, ``rpt_valid``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and
    ``s_axi_rvalid`` must be known in every cycle after reset, and ``s_axi_bresp`` and ``s_axi_rresp`` whenever
    their valid is high. The same bench then runs twice from a random two-state start of ``hkc``, and must count
    the same replies, reports and AXI responses as the four-state run, because nothing that reset leaves alone may
    change what is seen at the ports.

Hand-off views
--------------

LEF abstract (``abstract_check.tcl``)
    Reads the kit's technology LEF, with its commented ``OVERLAP`` layer restored in a run-time copy, the LVT and
    RVT cell LEFs and the block's abstract into OpenROAD. Any warning or error while reading the abstract fails the
    check, and the abstract must hold the L on ``OVERLAP``. It builds a chip die 8.64 um larger than the block on
    each side, places ``hkc`` in it and makes a net from each signal pin of the block to a chip pin on the die edge
    that the pin faces, on the pin's layer and track. No signal pin may lie under an obstruction of its own layer.
    Pin access must find every pin, and global and detailed routing of every net must end with no violation. It
    then draws a wire across the block on each reserved M7 track and runs the router's own check, which must find
    nothing. Both supply pins must have their M9 straps.

Liberty views (``liberty_check.py`` with ``liberty_check.tcl``)
    Runs the timer once a corner for the flat design and once for the view. The flat session reads the corner's
    cell libraries, the routed netlist, its SPEF and the functional constraints without driving cells. The view's
    session reads the corner's Liberty view as the one cell of a top netlist under the same constraints. For every
    data port bit, the setup and hold slack of an input (rise and fall) and the clock-to-output delay of an output
    (late and early, rise and fall) must agree within 1% or 1 ps, whichever is larger. Each pin's capacitance and
    limits must agree with the flat design's, and the cell area with the L's area from the DEF. The clock ports,
    ``scan_en`` under case analysis and the four unread AXI address bits are untimed in both sessions, and any
    other port without a figure fails the check.

Failing inputs
--------------

Each check was run on a bad input that ``tests/cases/checks_bad_inputs/run`` makes from the flow's outputs and
checks in turn. A check passes this test only when it reports a failure, not when it cannot run. The bad inputs
stay in the build folder. The results below are from one consistent set of outputs (placed and routed DEF, routed
netlist and SPEF of the same flow run).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result seen
   * - Clock layers
     - ``clock_on_m3.py``: a 5 um M3 wire added to the ``clk`` port net in the upper arm, away from its pins
     - FAIL, 1 violation on 1 of 205 tree nets
   * - Padding
     - ``abut_cell.py``: an inverter moved against the right side of a scan flop in the placed DEF
     - FAIL, 1 violation, that flop's right side
   * - Reserved M7 tracks
     - ``m7_track_wires.py``: M7 wires on reserved track 100, 1 nm into the band of track 200, and touching the
       band of track 300
     - FAIL, 2 wires reported, the touching one not
   * - Skew
     - ``clock_bypass.py``: the clock pin of a reply output register moved from its leaf net onto the ``clk``
       port net, with the routed SPEF
     - FAIL, skew 303.6 ps at SS and 191.3 ps at FF, port window 277.8 ps and 170.2 ps
   * - SLVT share
     - ``swap_masters.py``: every RVT cell of the routed netlist made SLVT
     - FAIL, 88.5%
   * - Utilization
     - ``swap_masters.py``: every INVx1 of the placed DEF made INVx11
     - FAIL, 54.75%
   * - Clock-path slew
     - ``clock_slew_limit.py``: both SDCs with a 5 ps clock-path limit
     - FAIL, 14,555 tree pins over the limit at SS in both modes
   * - Scan shift
     - ``scan_netlists.py``: in the routed netlist, one flop's scan input taken from its own D net, and in a
       second copy one flop's scan enable tied low
     - FAIL on both, the first chain reaches a flop a second time, and in the second chain 10 gives 256 unknown
       bits
   * - Four-state reset
     - ``unreset_rtl.py``: the report queue's count left out of the core reset
     - FAIL, ``rpt_valid`` unknown in 399 of 400 cycles, and the random-start runs count 51 reports against 46
   * - LEF abstract
     - ``tests/cases/abstract_check/bad_abstracts.py``: an obstruction over ``req_data[0]``, and in a second copy
       one reserved M7 track closed
     - FAIL on both, no access point for ``req_data[0]``, and 1 violation in the router's check
   * - Liberty views
     - ``tests/cases/liberty_check/change_arc.py``: 10 ps added to the setup table of ``req_valid`` in the slow view
     - FAIL, ``req_valid`` setup slack 10.00 ps apart

Release 1.1
-----------

``make signoff`` runs ``checks/run_all`` a second time on the ECO's layout in ``build/hkc_delete``, with the design
file ``eco/hkc_delete.json`` for the four-state reset run and the folder ``build/checks-delete``. The ECO has no
placement stage of its own, so the placed padding check reads the ECO's routed DEF before fill
(``5_2_route.def``), where the new cells are placed and legalized.

The ECO adds two checks of its own in the patch step (``flow/eco_patch.py``), which stop ``make eco``:

- Registers of the released netlist and the new synthesis are paired by RTL name without the type suffix, and
  the step stops with ``ECO STOPPED: a register would be added or removed`` when the two sets differ.
  ``make eco-register-check`` applies ``tests/cases/eco_register_check/add_register.patch``, which adds one
  register, and passes only when the step stops so.
- The patch is proved by a SAT solver on a miter of the changed released logic and the new synthesis at every
  compare point that it reaches, and the step stops when the proof does not give unsatisfiable. A fix is kept
  only once proved. ``make eco-equivalence`` then proves the ECO's final netlist equal to the patched RTL.

The scan-mode comparison (``scan_equivalence.py``) covers what the ECO's proofs leave out. It reads release 1.0's
and release 1.1's final netlists with the cells' Liberty functions and holds ``scan_en`` at 1. Registers and
SRAMs are paired by instance name, and an unpaired one fails the check. The compared points are every register's
next state (with SE at 1, its SI through the scan flop's own function), every clock-gate enable, every SRAM input
pin and every output port, each a function of the primary inputs, register outputs and SRAM outputs. Clock pins
are not compared. Each point is proved by a SAT miter of its own cone in Z3, and only an unsatisfiable miter counts
as equal; an undecided point, a time-out or an unread file fails. ``make eco-scan-equivalence`` runs it with six
points listed as expected to differ: the chip enables of the two key SRAMs and the read enables of the four
sketch SRAMs, which the DELETE decode drives and ``scan_en`` does not gate, so they differ in shift too. A listed
point that does not differ fails the check. ``make eco-scan-equivalence-check`` moves one chain link in a copy of
release 1.1's netlist (``tests/cases/scan_link_moved/move_link.py``, the scan input of one flop taken from the flop
two places up) and passes only when the check fails and names that register. Both run in ``make signoff``, with
``make eco-register-check``.

Release 1.2
-----------

``make signoff`` runs ``checks/run_all`` a third time on the grade's layout in ``build/hkc_fast``, with the design
file ``fast/hkc_fast.json``, ``CLK_PERIOD`` at 800 for every check that reads the functional constraints, and the
folder ``build/checks-fast`` (``make fast-checks`` runs the same alone). Three checks change for it:

- The skew check takes the insertion targets of release 1.1 (``--insertion clk=294.1/172.3
  --insertion s_axi_aclk=266.4/158.2``, mean late arrival in ps at SS and FF) and fails where a clock's mean at
  either corner lies more than 10 ps from its target. It failed so on the grade's second layout, which had no
  insertion step: ``s_axi_aclk`` came 108.6 ps early at SS and 62.8 ps at FF.
- The skew check counts spare registers (``spare_*``, whose clock a tie cell holds low) apart from the clocked
  ones, and the scan shift check leaves a scan flop off the chains only when a tie cell drives its clock pin.
- The SLVT share is measured on the grade's final netlist, where the flow's Vt step has placed SLVT; in releases
  1.0 and 1.1 it is zero.

``checks/liberty_compare.py`` gives, for each port group (request, reply, report, AXI4-Lite, scan, clocks and
resets), the worst change of each kind of Liberty arc between two releases at each corner: setup and hold,
clock-to-output, output transition, pin capacitance and limits. Tables are compared entry by entry on the
index points that both files share. It fails on a file that it cannot read and on an arc or pin that does not
pair; there is no limit on the figures, which go into Piton-HKC integration notes. It failed so on a truncated
Liberty file and on a copy without the setup arc of ``req_valid``.

Release 1.3
-----------

``make signoff`` runs ``checks/run_all`` a fourth time, on release 1.3's layout in ``build/hkc_fast_drop``, with the
design file ``eco/hkc_fast_drop.json``, release 1.2's settings and the folder ``build/checks-drop`` (``make
drop-checks`` runs the same alone). Its cells are release 1.2's, so the placed-padding rule reads release 1.2's
placement; sign-off's frozen check holds every cell to its master and place. The skew check counts a spare flop
apart only while its clock is still tied: the spare flop that now holds the flag is clocked and counts as a
register, and the scan shift check follows it on chain 0.

Three checks are new with the release, each seen to fail once:

- ``checks/gds_xor.py`` XORs two GDS files layer by layer over tiles, names each changed layer from the kit's
  layer map read at run time, and passes only when every changed layer is a metal (M1 and up) or a via above V0.
  V0 and every layer below it, the Vt and marker layers and the boundary are front-end, and so is a cell master
  that only one side has. A layer that the map does not name, a file that cannot be read or a second top cell
  stops it with exit 2. ``make gds-xor`` compares releases 1.2 and 1.3; ``make gds-xor-check`` moves one logic
  cell of release 1.2's GDS by a site (``tests/cases/gds_xor_moved_cell/move_cell.py``) and requires the check to
  fail naming that cell's front-end layers. It also failed on release 1.1's GDS against release 1.2's, which is a
  new layout.
- ``make metal-eco-stop-check`` runs the metal-only ECO's edit step on release 1.3's change with two lines more
  (``tests/cases/metal_eco_new_cell/new_cell.change``), which need a spare gate that release 1.2 does not have,
  and requires the stage to stop before it writes anything, saying that a cell would be added.
- ``make drop-scan-equivalence`` compares release 1.3's final netlist with release 1.2's with ``scan_en`` held
  high, every register and the spare flop paired by instance name. The splice into chain 0 is listed as the
  expected difference (``spare_51_SDFHx1`` and ``u_egress.xfer_request[43]``), and the check requires that both
  differ; ``make drop-scan-equivalence-check`` moves one chain link of release 1.3's netlist and requires the
  check to fail naming that register.

``make drop-equivalence`` proves release 1.3's final netlist equal to the patched RTL, with the spare flop renamed
in a copy after the register that it holds (``flow/pair_registers.py`` reads the change file's ``pair`` line)
and the SLVT views read beside synthesis's.

Release 1.4
-----------

Spare reach (``spare_reach.py``)
    Reads a placed or routed DEF. A spare set is the group of cells named ``spare_<set>_<kind>``, and it stands at
    the centroid of its cells' centres. The rows, which the floorplan cuts clear of the macros and their halos,
    are sampled along their centre lines at most 0.5 um apart, so that every point of a row lies within 0.28 um
    of a sample. The distance is the straight line (Euclidean) from a sample to the nearest set's centroid, and
    the largest one plus those 0.28 um must be at most 40 um (``--reach``). The result line names the worst sample
    and its set. A layout without spare cells fails, and so does an unplaced spare cell. The details give the
    number of sets, their share of the standard-cell area and the largest spread of a set's cells about its
    centroid (1.3 um after legalization).

The check fails on release 1.2's final layout with 80.5 um at (92.0, 209.7), the top of the channel between the
value SRAMs of stripe 0, whose nearest set is set 54 at (11.9, 202.0). ``tests/cases/spare_reach/run`` takes a
layout that passes (``SPARE_DEF``), and the check must fail on two copies of it: one without the set nearest
(88, 204), in that channel, and one without any set. On a placement of release 1.2's floorplan with
``SPARE_REACH_UM=40`` (20 sets) the good layout passed at 36.2 um, the first copy failed at 58.7 um at
(84.7, 209.7) and the second failed with no spare cells. On release 1.4's final layout it passes at 36.2 um, at
(272.8, 96.0) to set 8. The copies also drop the removed cells' pins from nets that a metal change has put them on,
as release 1.4's core reset term does with two gates of set 8, so that the copy without any set can be read.

Liberty arcs between releases (``liberty_compare.py``)
    ``--new-arcs PIN`` lets arcs of PIN exist in the revised views alone, lists them as new, and fails when PIN
    has none. ``make liberty-compare`` gives ``rst_n`` for release 1.1 against release 1.4, whose AXI slave takes
    ``rst_n`` on ``s_axi_aclk`` (12 new arcs at three corners). Without the option that comparison fails on those
    arcs, and with it on views that lack them it fails too.

Scan chain ends in the port window (``skew.py --scan-ends``)
    Counts the first and last flop of each scan chain among the port-path registers, as sign-off does, since
    ``scan_in`` and ``scan_out`` reach them. Release 1.4's own checks run with it (``SKEW_OPTIONS`` in
    ``lp/lp.mk``). On the release's layout before its chain ends were moved it failed with 52.2 ps at SS, at
    ``u_regs.sampled_misc[5]``, the first flop of chain 6, where sign-off's port skew read 47.5 ps on the same
    register.

Scan chain balance (``scan_shift.py --balance N``)
    After the shift simulation, the chains of each clock must differ in length by at most N flops. Release 1.4
    runs it with N = 1 (``SCAN_OPTIONS`` in ``lp/lp.mk``). With N = 0 it fails on release 1.2's final netlist,
    whose chain 0 has 844 flops and the other ``clk`` chains 845.

SRAM clock assertion (RTL, ``tests/cases/sram_clock_enable``)
    Each SRAM wrapper of release 1.4 asserts, at every falling edge of ``clk``, that the macro's clock pin rose at
    the last rising edge at which the port was read or written. It counts edges of the gated clock itself, so it
    does not repeat the gate's logic, and synthesis drops it. ``make lp-sram-clock-check`` applies
    ``commit_write_unclocked.patch`` to a copy of the patched RTL, which takes the commit's write term out of the
    way-0 value SRAMs' enable, and passes only if the workload run then fails on the assertion in one of those
    four wrappers.

Register gates open in reset (RTL, ``tests/cases/lp_mutants/reset_gate_check.sv``)
    Bound into every ``hkc_clock_gate`` of the mutant harness (``lp_mutants_tb.sv``, case ``reset_gates``), it
    samples each gate's enable at the falling edges that decide the reset edges, since the gate's latch passes
    the enable while the clock is low, and reports each register gate that is closed at an edge at which its
    unit's registered reset is low: edges 6 to 16 at power-up, with both resets held low, and every edge of a
    later four-edge core reset from the one after its first edge. The 18 gates in the SRAM wrappers, which take
    the port's access alone, are counted apart, and the case fails unless it took the expected number of
    samples. ``make lp-mutant-tests`` runs it on the patched RTL, then drops the reset term from each of the 31
    register gate enables in turn (one copy each) and passes only if the case catches every copy. The insertion
    CRC's gate (``u_insert.u_key_crc_gate``) is caught at the core reset alone: its load term is set by the
    registered reset itself one edge later, so that gate is closed at the first reset edge only.

Stage power (``stage_power.py``)
    Power of a layout stage on the workload, so that the power levers can be compared after the clock tree. It
    writes the stage's netlist from its DEF, simulates it in Verilator on the bench's workload run with cell models
    written from the TT Liberty, counts every net's toggles and high time over the whole run (the simulator's own
    trace writers stop with an internal error on this bench), and computes power in
    OpenSTA over placement estimates of the wires (or a SPEF), grouped as sign-off groups it: clock network,
    sequential, combinational and macro, with the specification's array power added to the macros. No clock is
    defined, so that a gated branch takes its simulated rate, and the SRAM views' read arc is made combinational
    in a copy, as sign-off's power step does. Over release 1.1's final SPEF it gives 22.86 mW for the standard
    cells where sign-off gives 22.83 mW; over placement estimates of the same layout it reads 2.4% higher, so
    figures at a stage are compared only with each other. It fails on a missing input, a simulation without
    ``BENCH PASS``, an unparsed report, or fewer than 95% of the pins annotated (it failed at 94.4% before the
    read arc was made combinational, and at 0% on an empty activity file).
