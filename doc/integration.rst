..
   ===========================================================================
   integration.rst  Notes for placing grodno_tc in the chip
   ===========================================================================

============================
Grodno-TC integration notes
============================

1 Partition
===========

``grodno_tc`` is a hardened partition with one flat level, built on ASAP7
for 1.0625 GHz at the SS corner under the long-life set-up. The chip holds
two copies, one per 200G line group. Its ports and behaviour are specified
in the Grodno-TC interface specification, and its pipeline, floorplan and
clock tree in the Grodno-TC implementation plan.

The views for hand-off are those of release 1.4, built by run 29. Run 29
started from a clean checkout of commit 12925fc with an empty build folder
and was continued in the same build folder after commits 3b0d76f (a closing
setup repair in the global route stage) and 4b32be5 (flavour swaps at an
output port). Each restart began at the changed stage, with every earlier
stage up to date by its inputs' content. The block is signed off on that
run: it passes the sign-off command (SIGNOFF PASS, 27 checks passed, and 28
with the record of its figures compared by run 29b on the same build) and
the project's clock report at SS and FF, with setup +5.2 ps at SS and hold
+10.2 ps at FF.

Its grid carries no straps on M6 and M7, only the 0.60 um landing pads of
eight-row via stacks from the M5 straps to the M8 mesh, so the chip sees
the same M8 and M9 supply pins and the same M1 to M7 obstruction in the
LEF as in release 1.0. Inside the block, M6 and M7 carry the clock trunks
(5,851.6 um of the 6,181.7 um of trunk wire, the rest being pin access
within 1 um of a pin) and signal wire (24,863 um on M6 and 3,403 um on M7
in all, clock included). Its static drop is 1.78% on VDD and 1.28% on VSS,
its port skew on ``clk`` 19.7 ps at SS, and every clock pin is within
50 ps (41.0 ps at SS, 36.8 ps at FF). The late rising clock arrivals at
its register and macro clock pins, as the clock report times them under
the functional SDC, spread over 106.5 ps at SS (270.4 to 377.0 ps, mean
293.1 ps) and 70.5 ps at FF (165.7 to 236.2 ps, mean 180.8 ps). Those of
``pclk`` spread over 15.1 ps at SS (122.7 to 137.9 ps) and 9.5 ps at FF
(73.7 to 83.1 ps). Its Liberty models pass the abstract check at SS and
FF. The figure nearest its tolerance is at SS, where the model gives the
latest output change of ``out_data[13]`` 9.2 ps early against 9.4 ps. The
earliest change of ``out_channel[2]`` comes 24.5 ps late against 30 ps, also
at SS.

The figures of sections 2 to 11 are those of run 29. The tables of
sections 4, 5 and 6.2 are printed by ``scripts/integration_tables.py``
from the abstract check's files and the Liberty models of run 29
(``python3 scripts/integration_tables.py build/checks/abstract_check
build/back/views`` after ``make abstract_check``).

2 Views
=======

Every view is built from the repository by ``make views``. The views and
their sources are given in the following table. The Liberty models hold
the functional mode only.

=========  ================================================  ==========  ============  ============
View       File                                              Corner      Mode          Stage
=========  ================================================  ==========  ============  ============
GDS        ``build/back/final.gds``                          all         all           ``gds``
LEF        ``build/back/grodno_tc.lef``                      all         all           ``final``
Liberty    ``build/back/views/grodno_tc_slow.lib``           SS          func          ``views``
Liberty    ``build/back/views/grodno_tc_fast.lib``           FF          func          ``views``
Netlist    ``build/back/final.v``                            all         all           ``final``
SPEF       ``build/back/final_slow.spef``                    SS          all           ``final``
SPEF       ``build/back/final_fast.spef``                    FF          all           ``final``
SDC        ``constraints/func.sdc``                          all         func          repository
SDC        ``constraints/scan_shift.sdc``                    all         scan_shift    repository
Set-up     ``constraints/long_life.tcl``                     all         both          repository
=========  ================================================  ==========  ============  ============

The SS corner is 0.63 V and 100 C, and the FF corner 0.77 V and 0 C. The
``views`` stage places a copy of both SDC files and of the set-up beside
the Liberty models. The contents of the views in run 29 are as follows.

* The GDS is streamed from the final DEF with the kit's cell layouts. The
  cells of ``fakeregfile_128x64`` and ``fakeram7_128x64`` are empty,
  because the kit ships no layout for them.
* The netlist holds 46,695 logic cells, 526 tie cells, the eight macros
  and 242,896 tap and filler cells, and has no supply ports.
* The kit has one set of extraction rules, so the two SPEF files differ
  only in their date line.
* The LEF gives each of the 823 signal pins as one rectangle on its edge,
  0.024 x 0.216 um on M4 and M5 and 0.032 x 0.216 um on M6 and M7. VDD and
  VSS are each given as 11 M8 straps and 23 M9 straps, 1.6 um wide, all
  within the outline. M1 to M7 are blocked over the die polygon, and
  nothing is blocked in the notch or on M8 and M9.
* The Liberty model of each corner holds a setup and a hold value for 477
  inputs, a setup value for the two reset pins, a clock-to-output table for
  322 outputs, clock-tree arcs on ``clk`` and ``pclk`` and the pin
  capacitances (section 6). Its setup and hold values carry the long-life
  derates, and VDD and VSS are supply pins at the corner's voltage (0.63 V
  at SS, 0.77 V at FF).

3 Outline and pins
==================

The die is 199.26 x 99.63 um, 2:1 wide, with its northeast corner notched
by 69.714 x 39.96 um for the chip's time-of-day and SyncE unit. The die is
a polygon in the layout database, with the corners given in the following
table in um from the lower-left corner.

======  ==========  =========
Corner  x (um)      y (um)
======  ==========  =========
1       0           0
2       0           99.63
3       129.546     99.63
4       129.546     59.67
5       199.26      59.67
6       199.26      0
======  ==========  =========

The notch holds no cell, wire or pin of the block. The LEF gives the
bounding box as the size, because the kit's technology LEF defines no
overlap layer for a rectilinear outline. The obstructions follow the
polygon.

Signal wiring stays on M7 and below, the pins use M4 to M7, and M8 and M9
carry only power. The pins are given
in the following table, which ``scripts/pin_table.tcl`` generates from the
final database of run 29 (``openroad -exit -no_init
scripts/pin_table.tcl``). A position is the centre of the pin along its
edge, y on the west, east and vertical notch edges and x on the others.

==================  ====================  ====  ======  ===============  ================
Edge                Port                  Bits  Layers  Lowest bit (um)  Highest bit (um)
==================  ====================  ====  ======  ===============  ================
west                ``in_data[255:0]``    256   M4, M6  2.316            71.312
west                ``in_ts[79:0]``       80    M4, M6  71.628           93.008
west                ``in_empty[4:0]``     5     M4, M6  93.276           94.380
west                ``in_error``          1     M6      94.608
west                ``in_eop``            1     M4      94.908
west                ``in_sop``            1     M6      95.184
west                ``in_valid``          1     M4      95.436
west                ``in_channel[6:0]``   7     M4, M6  95.696           97.360
notch, x = 129.546  ``tod_sec[47:0]``     48    M4, M6  62.220           97.104
notch, y = 59.670   ``tod_nsec[31:0]``    32    M5, M7  143.376          131.868
east                ``out_data[255:0]``   256   M4, M6  2.268            54.160
east                ``out_empty[4:0]``    5     M4, M6  54.348           55.164
east                ``out_error``         1     M6      55.376
east                ``out_eop``           1     M4      55.596
east                ``out_sop``           1     M6      55.760
east                ``out_valid``         1     M4      55.980
east                ``out_channel[6:0]``  7     M4, M6  56.208           57.424
south               ``scan_in[15:0]``     16    M5      4.140            190.764
south               ``scan_out[15:0]``    16    M7      8.080            195.024
south               ``pclk``              1     M5      67.932
south               ``presetn``           1     M7      68.304
south               ``apb_psel``          1     M5      68.700
south               ``apb_penable``       1     M7      69.072
south               ``apb_pwrite``        1     M5      69.468
south               ``apb_paddr[11:0]``   12    M5, M7  74.076           69.840
south               ``apb_pwdata[31:0]``  32    M5, M7  86.364           74.448
south               ``apb_prdata[31:0]``  32    M5, M7  98.652           86.736
south               ``apb_pready``        1     M7      99.024
south               ``apb_pslverr``       1     M5      99.420
south               ``scan_en``           1     M5      113.580
south               ``rst_n``             1     M7      117.584
south               ``clk``               1     M5      121.548
south               ``scan_mode``         1     M7      125.520
==================  ====================  ====  ======  ===============  ================

4 Clocks and resets
===================

``clk`` (941 ps) and ``pclk`` (10 ns) enter on the south edge, on M5 at
x = 121.548 and x = 67.932 um. They are asynchronous in functional mode and
meet only in the APB bridge, through synchronizers. In scan shift mode both
run at 10 ns, in phase, and are timed together. ``rst_n`` and ``presetn``
enter on M7 at x = 117.584 and x = 68.304 um. Each reset is asserted
asynchronously at its pin and synchronized inside, so its clock must run
while the reset is held.

The insertion delay that the chip sees is given in the following table,
from the flat timing of run 29 with the long-life derates. It is the
arrival of the rising clock edge at the register clock pins, the macros
aside, counted from the edge at the input of the driver that the SDC puts
on the clock pin (BUFx8 on ``clk``, BUFx4 on ``pclk``). The mean is the
reference of the port budgets. The clock-tree arcs of the Liberty models
are written without derates and are given beside it for the rising edge.

==========  ========  ==========  ==========  ==========  =====================
Clock       Corner    Least       Mean        Greatest    Liberty, min to max
==========  ========  ==========  ==========  ==========  =====================
``clk``     SS        215.2 ps    263.4 ps    377.0 ps    218.4 to 329.2 ps
``clk``     FF        133.1 ps    163.2 ps    236.2 ps    138.3 to 210.8 ps
``pclk``    SS        98.6 ps     121.2 ps    137.9 ps    91.4 to 108.2 ps
``pclk``    FF        59.6 ps     72.9 ps     83.1 ps     56.9 to 67.5 ps
==========  ========  ==========  ==========  ==========  =====================

The least and greatest figures take the early and the late arrival of each
pin. Section 1 gives the late arrivals alone, macros included, as the
clock report measures them.

5 Port budgets
==============

The block was closed with the neighbours' drivers and loads of the SDC.
Inputs are driven by BUFx4 (``in_*``, ``tod_*``) or BUFx2 (APB, resets,
scan), ``out_*`` drive 16 fF and the APB and scan outputs 10 fF. Budgets
count from the mean clock arrival at the port registers (section 4), as in
the following table. The neighbour's share is the SDC's input or output
delay, and the block is left the rest of the period less the 28 ps setup
uncertainty.

==================  ======  ===================  ===================  ===========
Ports               Clock   Input delay          Output delay         Block
==================  ======  ===================  ===================  ===========
``in_*``            clk     376 ps, min 0        none                 537 ps
``tod_*``           clk     330 ps, min 0        none                 583 ps
``out_*``           clk     none                 470 ps, min 0        443 ps
``apb_*``           pclk    4.5 ns, min 0        4.5 ns, min 0        5.47 ns
``scan_in[7]``      pclk    5.0 ns, min 0        none                 4.97 ns
other ``scan_in``   clk     470 ps, min 0        none                 443 ps
``scan_out``        clk     none                 470 ps, min 0        443 ps
==================  ======  ===================  ===================  ===========

The chain ends carry nothing in functional mode and get half a core period
on each side, so that they stay timed. ``rst_n`` and ``presetn`` are
bounded from the pin to their synchronizer by one cycle of their own clock,
without clock latency and without a hold check.

What the block requires at its pins is given in the following table, from
the flat timing of run 29 with the long-life derates. An input must arrive
the setup figure before the capturing edge and hold for the hold figure
after it. An output changes between the earliest and the latest
clock-to-output figure after the launching edge. All figures include the
SDC's clock uncertainty (28 ps setup, 8 ps hold) and count from the clock
edge at the input of the clock pin's driver, and each is the worst of its
ports.

===================  ==========  ==========  ==========
Ports                Figure      SS          FF
===================  ==========  ==========  ==========
``in_*``             setup       239.5 ps    138.1 ps
``in_*``             hold        198.8 ps    135.8 ps
``tod_*``            setup       82.8 ps     16.4 ps
``tod_*``            hold        193.3 ps    135.2 ps
APB inputs           setup       219.1 ps    119.7 ps
APB inputs           hold        53.7 ps     47.6 ps
``scan_in[7]``       setup       79.0 ps     38.9 ps
``scan_in[7]``       hold        47.8 ps     40.7 ps
other ``scan_in``    setup       77.9 ps     17.7 ps
other ``scan_in``    hold        195.3 ps    133.0 ps
``out_*``            latest      558.4 ps    326.6 ps
``out_*``            earliest    334.4 ps    198.4 ps
APB outputs          latest      315.8 ps    171.9 ps
APB outputs          earliest    198.1 ps    112.5 ps
``scan_out``         latest      501.6 ps    286.9 ps
``scan_out``         earliest    332.8 ps    193.2 ps
===================  ==========  ==========  ==========

6 Timing abstract
=================

6.1 Model
---------

The Liberty model of each corner is written by ``write_timing_model`` in
the ``views`` stage, from the final database and the SPEF of its corner, in
a session with that corner alone. It is written from a copy of the
functional SDC without ``set_driving_cell``, because the writer counts the
clock pin's driver into every arc and the chip adds its own. The model
holds one scalar setup and hold value for each input and transition,
against ``clk`` or ``pclk``, and one clock-to-output table for each output
against its load.

The writer sets the session's derates aside, so its setup and hold values
are those of the bare kit. At the chip the long-life set-up derates the
model's clock-to-output arcs like those of any cell, but it derates no setup
or hold value. The ``views`` stage therefore moves each setup and hold
value by what the long-life set-up adds to it, measured on the flat block,
and leaves the clock-to-output tables without derates. It also gives VDD
and VSS as supply pins. In run 29 it moved 1,912 setup and hold values
in the model of each corner.

The model has the following limits, which the chip must allow for.

* Each output has one clock-to-output table, taken from its latest path.
  The chip derates it by 0.95 for the earliest change, while the flat
  block's earliest change comes by a faster path and with its clock cells
  at 0.92, so the model gives the earliest change up to 24.52 ps late at SS
  and 15.42 ps late at FF (run 29). The chip adds 30 ps of hold margin on
  paths launched at the block's outputs, or times them with the flat
  netlist.
* The arcs take a sharp edge at ``clk`` and ``pclk``, and the model gives
  each clock pin as a lumped capacitance (13.62 fF on ``clk``). With the
  SDC's drivers the flat block's outputs are up to 9.18 ps later on
  ``clk`` and 9.50 ps later on ``pclk`` at SS (run 29). At ``out_data[13]``,
  5.66 ps of the 9.18 ps lie before the root buffer ``clkbuf_0_clk``,
  which the 83 um root net from the ``clk`` pin reaches at 17.18 ps in the
  flat block, against 11.52 ps for the driver into the lumped pin; the
  rest lie inside the arc (run 31, whose database equals run 29's;
  ``tests/cases/abstract_port_path.tcl``).
* ``scan_en`` and ``scan_mode`` have no arcs, because they are constant in
  functional mode. Scan shift is timed with the flat netlist, its SPEF and
  ``constraints/scan_shift.sdc``.
* ``rst_n`` and ``presetn`` have a setup arc against their clock pin that
  counts the tree latency, in place of the block's one-cycle bound from the
  pin. The chip bounds these pins by its own reset constraints.
* Nine bits of ``in_ts`` and nine of ``tod_sec`` (79 to 71 and 47 to 39)
  have no arc, because the block does not read them.

6.2 Check against flat timing
-----------------------------

``make abstract_check`` runs ``scripts/abstract_check.sh``, which compares
the model with the flat block at SS and at FF, one corner a session. One
session times the final netlist with its SPEF and the functional SDC. The
other times a wrapper that instantiates ``grodno_tc`` from the LEF and the
Liberty model, under the clocks, uncertainty, drivers, loads and long-life
set-up of the functional SDC, with each port on the clock of its model
arcs. For every port and transition both sessions give the latest arrival
that meets setup and the earliest that meets hold at an input, and the
latest and earliest arrival at an output. These are port requirements, so
the budgets do not enter them. The check fails when a figure differs by
more than the tolerance of the following table, when a figure is found in
one session only, when a port is on different clocks in the two, or when a
session stops, as it does on a SPEF that does not fit the netlist.

=========================  ===============================
Figure                     Tolerance
=========================  ===============================
Setup                      1% of the port clock's period
Latest clock-to-output     1% of the port clock's period
Hold                       8 ps
Earliest clock-to-output   30 ps
=========================  ===============================

A setup or latest-output error takes its share of the cycle. 1% of the
period is 9.4 ps on ``clk``, a third of the setup uncertainty that the
boundary carries, and 100 ps on ``pclk``, against APB budgets of 4.5 ns. A
hold error has no cycle to scale with, so it is held to the 8 ps hold
uncertainty. The earliest clock-to-output is held to the 30 ps hold margin
that the chip adds at the block's outputs (section 6.1). The reset pins are
reported and not judged.

The models of run 29 pass the check at SS and at FF. The results are
given in the following table as the worst difference of each group in ps,
positive where the model promises the chip more than the flat block gives.

==========  ==========================  ========  ========
Group       Figure                      SS        FF
==========  ==========================  ========  ========
``in``      setup                       +1.82     +2.21
``in``      hold                        +2.72     -1.24
``tod``     setup                       +1.17     +2.02
``tod``     hold                        +2.70     -1.06
``out``     latest clock-to-output      +9.18     +5.79
``out``     earliest clock-to-output    +24.52    +15.42
``apb``     setup                       -1.87     -0.49
``apb``     hold                        +6.82     +2.60
``apb``     latest clock-to-output      +9.50     +4.32
``apb``     earliest clock-to-output    +12.17    +6.49
``scan``    setup                       +1.65     +2.06
``scan``    hold                        +6.82     +2.59
``scan``    latest clock-to-output      +6.74     +1.54
``scan``    earliest clock-to-output    +19.87    +13.17
==========  ==========================  ========  ========

7 Long-life set-up
==================

7.1 Set-up
----------

The line cards are qualified for 15 years in outdoor cabinets, and the
block owner's Grodno-TC requirements, section "Long-life grade", asks for a
set-up that is made by script from the installed kit and only tightens it.
``constraints/long_life.tcl`` is that script. Both mode SDCs source it, and
it applies the derates and limits of the following table. The kit's own
values are those of the installed ASAP7 Liberty and platform, whose
Liberty carries no derate.

===============================  ============  ===================  ==========================================
Item                             Set-up        Kit                  Requirement
===============================  ============  ===================  ==========================================
Cell delay, late                 1.10          1.0                  5% OCV (sign-off command), and 5% for
                                                                    end-of-life aging (Long-life grade, setup)
Cell delay, early                0.95          1.0                  5% OCV (sign-off command)
Clock-network cell delay, late   1.10          1.0                  as cells, which covers OCV and the 3%
                                                                    hold spread (1.08)
Clock-network cell delay, early  0.92          1.0                  5% OCV (sign-off command), and 3% for
                                                                    gated branches (Long-life grade, hold)
Net delay, late and early        1.05, 0.95    1.0                  5% OCV (sign-off command)
Macro delay, late and early      1.20, 0.85    1.0                  10% beyond the cells on a typical-only
                                                                    view (sign-off command)
Max transition, data             75 ps         320 ps, macros       Long-life grade, at every corner
                                               227 ps
Max transition, clock            50 ps         320 ps, macros       Long-life grade, at every corner
                                               227 ps
===============================  ============  ===================  ==========================================

The 5% OCV and the 10% on instances with only a typical view are the
least that the sign-off command accepts in an SDC, as its timing help
states for its ``sdc`` check. OpenSTA applies one derate set to setup and
hold alike, so each point takes the tighter of the two requirements. The
kit's own transition limits stay in force beside those of the set-up.

The clock routing of the Long-life grade (trunk nets on M6 and M7, leaf
nets on M2 to M5) is made by the flow's clock routing and not by the
script, where the kit's platform routes clocks on M4 to M7. It is
measured by the project's clock report, which passes at SS and FF on run
29, with no trunk wire off M6 and M7 beyond pin access and no leaf wire
above M5.

7.2 Use at the chip
-------------------

The chip applies the script at the top as it stands. The standard cells'
Liberty is read first, so that the session keeps their ps units, then the
macros' Liberty and the model of the block. The script is sourced after
the clocks are made. Its global derates reach the model's clock-to-output
arcs, which need them, and no setup or hold value of the model, which
already carries them. No further derate is put on the block's instance.

The script stops a session in two cases.

* The session's time unit is not ps, as when the macros' Liberty (ns) is
  read before the standard cells. Every figure of the script is in ps.
* No memory cell is loaded, because the macro derate on an empty list
  would derate the whole design.

OpenSTA applies the 50 ps ``-clock_path`` limit only to ideal clocks, so
with propagated clocks it holds clock nets to 75 ps. The chip checks its
clock transitions against 50 ps by its own means.

8 Power
=======

The grid is fed on M9 at the chip's bump sites, taken on a 40 um pitch with
VDD at (15 + 40i, 15 + 40j) um and VSS offset by half a pitch in both axes.
The bumps over the notch belong to the time-of-day unit. Each net has
vertical M9 straps and horizontal M8 straps, 1.6 um wide on an 8 um pitch,
and each M9 strap of a net passes under its bump sites. The sign-off's drop
analysis of run 29 feeds VDD at 57 points and VSS at 39 points under the
bumps.

The static drop of run 29 is given in the following table. It was found
at the typical corner (0.7 V) on the workload run, 84.3 mW, with 2.5 mW
added to each macro's Liberty power. The block's drop adds to the chip's,
so the chip keeps its own share below what the block leaves of the 2%
budget of each rail.

=====  =====  ======================================================  ============  ==============
Rail   Drop   Worst point                                             Share of 2%   Left to chip
=====  =====  ======================================================  ============  ==============
VDD    1.78%  ``u_context.u_carry_ram0.u_ram`` at (35.0, 81.9) um     89%           0.22%, 1.5 mV
VSS    1.28%  ``u_context.u_regen_ram.u_ram`` at (165.6, 41.5) um     64%           0.72%, 5.0 mV
=====  =====  ======================================================  ============  ==============

Of the 84.3 mW, 55.0 mW is in the macros, 8.5 mW in the clock network and
1.1 mW leakage. The grid gives M6 and M7 to the clock trunks and keeps only
via stacks there (section 1), which leaves the chip 0.22% of VDD's budget
at the worst point, over the macro ``u_context.u_carry_ram0.u_ram``.

9 Test
======

The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
11 hold 341 flip-flops and chains 12 to 15 hold 340 (run 29). Chain 7 starts
on the ``pclk`` flip-flops and passes to the ``clk`` flip-flops through the
lockup latch ``scan_lockup_7``, so ``scan_in[7]`` is timed against
``pclk``. ``scan_out`` carries the last flip-flop of its chain in every
mode. The macros are not on the chains, and their writes are blocked while
``scan_en`` is high.

The chains shift at 100 MHz with ``scan_en``, ``scan_mode``, ``rst_n`` and
``presetn`` held high and ``clk`` and ``pclk`` in phase from the tester,
which drives ``scan_in`` and strobes ``scan_out`` at mid-period. With
``scan_mode`` high the resets act directly, so a reset during shift clears
the chains. In functional mode the chip ties ``scan_en`` and ``scan_mode``
low.

10 Keep-outs
============

The chip must respect the following keep-outs.

* No chip wire runs on M1 to M7 over the block's outline.
* M8 and M9 over the block hold the block's supply straps. Chip wiring on
  these layers over the block is limited to its own supply mesh on the
  same straps.
* The notch belongs to the chip, and the block has no geometry in it on
  any layer. The LEF of run 29 blocks none of it (section 2).
* Each pin is reached from outside the outline on its own layer, the
  time-of-day pins from within the notch.

11 Estimates
============

The kit's SRAM macros have only a typical Liberty view (0.7 V, 25 C), which
is read at every corner with the macro derates of section 7. The following
figures rest on it and are therefore estimates.

* The block's internal slack, +5.2 ps setup at SS and +10.2 ps hold at FF
  in run 29, which includes paths to and from the macros.
* The power of section 8, 55.0 mW of which is the macros' Liberty power
  and the 2.5 mW added to each, and the static drop computed from it.

In the flat timing of run 29 at SS and at FF, the worst setup and hold
path of every port and transition neither starts nor ends at a macro nor
passes through one, so the port figures of sections 5 and 6 do not rest on
the macros. The abstract check's flat sessions list such paths in
``flat_slow_macros.tsv`` and ``flat_fast_macros.tsv``, and both lists are
empty for run 29.

12 Register changes
===================

Release 1.1 and revision 1.2 are withdrawn, and releases 1.3 and 1.4 hold
the EVENT_EN register in their RTL. The register lets line-card software
choose the event message types that receive the residence time (Grodno-TC
interface specification, section 5.5). Against release 1.1, chip software
sees a new ID and the new register in release 1.4, as given in the
following table. Every other address behaves as in release 1.1.

===============  ==========  ======  =================================  =================================
Address          Name        Access  Release 1.1                        Release 1.4
===============  ==========  ======  =================================  =================================
0x000            ID          RO      0x4754_0100                        0x4754_0101
0x004            CONTROL     RW      bit 0 CORR_EN, reset 0             unchanged
0x008            LATENCY_NS  RW      reset 0                            unchanged
0x00C            DROPPED     RO      reset 0                            unchanged
0x010            EVENT_EN    RW      outside the map (error)            bits 3:0, reset 0xF
0x014 to 0x3FC   none        none    outside the map (error)            outside the map (error)
0x400 and above  MAPPER and  as      unchanged                          unchanged
                 counters    before
===============  ==========  ======  =================================  =================================

The core reset sets EVENT_EN to 0xF, so software written for release 1.1
corrects every event type on release 1.4 as before. Software can tell
release 1.4 from release 1.1 by the ID.

Release 1.4 changes no port and no register against release 1.3, and keeps
its ID. Its only change is that word 0 of a changed two-tag L2 frame takes
the new top correction bytes when word 1 comes one to four cycles after the
SOP word, where release 1.3 took them only within two cycles (Grodno-TC
interface specification, sections 4.3 and 4.4).
