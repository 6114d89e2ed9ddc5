The top's second floorplan: two SRAM rows
=========================================

Runs r13 to r16 rebuilt the top from its floorplan with the RTL of commit
1ba5283 and the routed tile of r12, after run r11 had shown that three
SRAM rows at the band's west end leave a 47 um channel for every net from
the west pins. The new floorplan (specification, Floorplan) puts
``u_geom`` and the four obstacle SRAMs in row A along the core's north
edge, the four link SRAMs in row B under it with a 150 um gap over the
middle of the tile row, all with their pins south, and the tiles' scan
ports on the edge nearer each tile. Each run was judged at global route
(20 congestion passes), with the same placement density (0.60).

r13: channel 1 at 60 um
-----------------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          339010        134644           39.72%             2 /  8 / 4286
    Metal3          403653        266221           65.95%            16 /  1 / 37015
    Metal4          444499         93353           21.00%             1 / 10 / 4836

The placed functional WNS was -0.105 ns (a link SRAM read, estimated
wires). The placer filled channel 1 with about 4,500 cells, among them
kinematics logic and link SRAM registers, whose nets then had to cross row
B: the vertical overflow ran along the whole of row B, not only at the
gap.

r14: channel 1 at 30 um
-----------------------

Channel 1 was cut to 30 um, enough for the obstacle SRAMs' registers::

    Metal2          334641        120445           35.99%             1 /  6 / 2896
    Metal3          403609        247659           61.36%            14 /  2 / 28083
    Metal4          440314         85568           19.43%             4 /  8 / 3735

The congestion gathered around the middle of the band (x = 1,250 to
2,500 um), and the router spilled about 12,800 of its overflow over the
tiles, where it has no tracks. Counting net bounding boxes across vertical
cuts of the placed top gave up to 1,029 nets at x = 2,000 um, against about
1,400 horizontal tracks on Metal3 and Metal5 at the global router's shares.
The modules' registers were spread over the band: the kinematics from
x = 0 to 4,000 um, and the AHB slave, the control and the feeder near
x = 3,000 um.

r15: module zones (dropped)
---------------------------

A trial started each module's registers on a grid in a zone along the
band, in the order of the data flow, and the logic between them, in place
of the placer's own initial placement. With the registers held fixed, the
placer did not converge (overflow 1.2 after 1,000 passes). Released, they
left their zones again: the AHB slave, the joint interface and the control
ended near x = 2,500 um. The widest cut fell from 1,029 to 979 nets only,
and the script was not kept.

A trace of the nets across x = 2,000 um through the repair buffers showed
the cause that mattered: the link SRAMs' own pin registers had drifted up
to 1,500 um from their macros, so 64 nets of ``u_link0`` and 64 of
``u_link1`` crossed the middle.

r16: SRAM pin registers fixed
-----------------------------

``flow/sram_registers.tcl`` now fixes 462 registers (every DOUT capture
flip-flop, and each register that drives the pins of one SRAM) in the rows
under their pins before global placement. 178 registers drive the same
pins of several SRAMs (the obstacle write data and addresses, and the link
data that synthesis shares between the two banks) and are left to the
placer. One of the 75 geometry registers found no free site within six
cell widths of its pin and is also left to the placer.

With the router's shares as before (0.30, 0.30, 0.10, 0.10) the overflow
hardly moved::

    Metal2          334641        114065           34.09%             1 /  8 / 4659
    Metal3          403609        235565           58.36%            11 /  1 / 28051
    Metal4          440314         73376           16.66%             2 /  9 / 5524

The logic in channel 2 sits at 50 to 65% density in 200 x 50 um bins from
x = 200 to 3,200 um, so the band is full and the shares decide. With 0.20
on Metal2, 0.15 on Metal3 and 0.05 above, the same placement routed
globally with far less overflow::

    Metal2          397247         88818           22.36%             1 /  4 / 147
    Metal3          506636        238628           47.10%            11 /  1 / 774
    Metal4          475613         32736            6.88%             1 /  7 / 265

With 0.15 on Metal2, 0.10 on Metal3 and none above, it was clean but for
two edges::

    Metal2          404553         80174           19.82%             0 /  0 /  0
    Metal3          542921        232014           42.73%             1 /  0 /  1
    Metal4          511755         21748            4.25%             0 /  0 /  0
    Metal5          610314        202685           33.21%             1 /  ...

These last shares are now the top's settings. The Metal5 overflow was not
captured in the earlier runs, whose logs were cut at that line.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow Metal2 / Metal3 / Metal4
   * - r11
     - three rows at the west end
     - 63,052 / 90,309 / 29,330
   * - r13
     - two rows, channel 1 at 60 um
     - 4,286 / 37,015 / 4,836
   * - r14
     - channel 1 at 30 um
     - 2,896 / 28,083 / 3,735
   * - r16
     - SRAM pin registers fixed
     - 4,659 / 28,051 / 5,524
   * - r16
     - router shares 0.20, 0.15, 0.05, 0.05
     - 147 / 774 / 265
   * - r16
     - router shares 0.15, 0.10, 0, 0
     - 0 / 1 / 0 (and 1 on Metal5)

r16 routed
----------

With those shares ``make final-top`` routed the top. Three flow fixes came
on the way: the incremental router refused the last overflowed edges after
repair (GRT-0232), so a level that may keep overflow is routed again whole
after repair; repair upsized the fixed SRAM pin registers in place, which
legalization could not resolve (DPL-0033), so they are released after
global placement; and the GDS merge reported the SRAMs' unused bit-cell
macros as errors, which are now let pass by name. Global routing ended
with no overflow on any layer. Detailed routing took 56 minutes at 8
threads and left 7 violations (shorts of signal wires to VDD and VSS on
Metal4 and Metal5 at the south edge of ``u_link2``)::

    [INFO DRT-0199]   Number of violations = 7.

The sign-off command ran on the routed top without lvs and drc (those two
were started alongside and had not finished when the session ended)::

    FAIL  slack   setup/func/slow: -0.67473 ns, u_kin.g_multiplier[3].u_multiplier.product[6] to u_kin.sum_b[31]; 14 of 12223 endpoints
    FAIL  slack   hold/func/fast: -0.33416 ns, u_control.configured to u_east.east_fault[3]; 258 of 12029 endpoints
    FAIL  electrical  slew/func/slow: 51 pins over; worst 4.243 ns, u_obs3.u_sram/A_ADDR[4] 2.172 ns
    FAIL  clocks  port_skew/func/slow/clk: 0.52483 ns (at most 0.5)
    FAIL  antenna 31 nets break an antenna rule (worst ratio 340.79)
    ERROR power   the workload test=workload fails on the final netlist: STATUS.READY did not rise

Size, placement, grid, crossings, parasitics, corners, macros, constrained,
exceptions and sdc passed. The workload failure on the final netlist was
not diagnosed. The project's flat timing over both routed levels, with the
flow's nominal SPEF, gave setup -0.218 ns and hold -0.789 ns at the slow
corner, a clock insertion of 5.097 ns and a skew of 1.843 ns, and left 136
drivers without parasitics. The layout check passes but for utilization
(56.4% routed, 51.9% placed).
