metal-eco-1: first metal-only ECO of the LAT_CLAMP change on a spared 862.5 MHz top
====================================================================================

The first trial of the LAT_CLAMP revision's ECO stages (``metal_patch.py``, ``metal_eco.tcl``) ran on a
working build of the spared top and its 862.5 MHz revision, made with the partition's views of this session
and the spare stage of commit 2c669e8. That stage still named each group's tie net like its tie cell, which
breaks the netlist's readers, so the trial renamed the 34 tie nets in the 862.5 MHz database by a one-off
script before it started. The stages ran from commit 2c669e8 with the fixes listed below, on 6 threads. The
revision was not signed off: the trial stopped after the route, and its timing shows why.

Patch
-----

The patched RTL's synthesis (18,295 cells) was compared with the 862.5 MHz top's final netlist (23,387
cells, spares included) in 294 s::

    matching: 14611 gate outputs of the new netlist, 16870 bits with a proved base net (free variables included), 13575 proofs (11211 equal, 224 differ, 0 undecided)
    endpoints: 6018 in the new netlist, 9 changed, 16 new, 68 only in the base (scan and spares)
    patch before mapping: 52 gates of the new netlist, 59 covers by base nets (490 tried), 67 inputs
    patch after mapping: 16 flip-flops, 45 AOI21xp5_ASAP7_75t_L, 11 AOI22xp5_ASAP7_75t_L, 78 INVx1_ASAP7_75t_L, 79 NAND2xp5_ASAP7_75t_L, 91 NOR2xp33_ASAP7_75t_L, 49 OAI21xp5_ASAP7_75t_L, 29 XOR2xp5_ASAP7_75t_L

The changed endpoints are exactly those the change implies: the register crossing's read data bits 0 to 3
and 8 to 11 and its error flag, and the 16 new registers (eight sticky bits and two flags per port). The
patch is far from even across the ports, as review row R-37 expected. Ports 0 to 2 need 1 to 4 covers each,
while port 3's saturation flag alone maps to about 200 gates. Its base netlist has no net for the sign or
for any OR of the high difference bits, and 12 of bits 40 to 63 exist only inside merged gates. The tool
then falls back to the synthesis netlist's own subtraction. Counterexample-guided covers and a function
search over the nets below the target did not find the bits rebuilt from borrow and propagate nets that a
hand count gives (about 22 gates).

Spares and route
----------------

The 382 patch gates took 382 of the top's 578 logic spares (the HB1 cells aside), and the 16 registers 16 of
its 68 spare flip-flops, 101.6 um from their aims on average and 352.9 um at most. The inverters ran out, and 10 took a NAND2 or NOR2. By region:
register decode 105, crossing and AHB 38, reference 7, statistics 36, 62, 71 and 79. 619 nets were touched,
221 of them with wires. Detailed routing took 23 minutes and 6 passes (violations 6,060, 332, 209, 1, 1, 0),
and antennas and open nets were clean.

Timing
------

The extracted ECO misses setup by 5.9 ns at SS. Port 3's patch runs through spares in all four statistics
regions and the decode, with 20 to 48 fF on each net and slews up to 1.5 ns::

    2   40.9 1500.1  826.8 2247.0 ^ spare_stats0_4_7/Y (NOR2xp33_ASAP7_75t_L)
    1   36.1 1152.4  904.9 3151.9 v spare_stats2_1_4/Y (NAND2xp5_ASAP7_75t_L)
    ...
                            -5932.4   slack (VIOLATED)

The placed timing of the stage had reported no setup loss, because it read the base's SPEF after the
placement estimate, and that replaced the new nets' estimates too. Hold was 20.3 ps short at FF on a path
between two spare flip-flops of the decode and crossing regions, whose clocks arrive 59 ps apart.

Fixes that followed
-------------------

- Flattened names keep their brackets escaped in the database, so the stage finds instances under either
  form.
- Fill comes out before the route, since the router counted 178 spacing violations against it on a trial
  in the partition; the final stage puts it back.
- New registers take a spare flip-flop in their own unit's region, and gates aim at the flip-flops' places.
- The placed timing uses the placement estimate on every net, and a setup miss there stops the stage
  before any wire changes.
- A hold stage (``metal_hold.tcl``) on the extracted ECO puts spare HB1 cells in front of short patch
  endpoints. It ran once here and stopped on a name lookup, fixed since. It has not yet repaired a path.

Open
----

The revision is not signed off. Port 3's flag must come down to tens of gates before the stage can meet
timing: the patch search must find bits that are rebuilt from the base's own borrow and propagate nets.
Holding the upper layers was not tried. ``scripts/metal_diff.py``, which lists the nets and layers whose
wiring changed, was checked only on unchanged inputs (it fails there, as it should).
