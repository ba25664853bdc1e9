palermo_peq integration
=======================

palermo_peq is a flat hard block of the receiver SoC. It sits beside the DDC,
which takes the notch of the block's L outline, receives the DDC's samples on
``clk_smp`` and sends each equalized range line to the moment processor on
``clk_mom``. Ports, registers, resets and shift are specified in the
interface note, and the floorplan and clocking in the plan.

Views
-----

``make views`` runs the flow to its finish stage and then the flow's
abstract step, in ``build/flow/results/ihp-sg13g2/palermo_peq/base``. The
ECO stage (``make eco``) writes the final database as the flow variant
``eco``, whose ``6_final`` GDS, netlist and SPEF are the hand-off views. Run
full-3 built them, and the sign-off command read that GDS for DRC and LVS.
The abstract step, which writes the LEF and Liberty, has not been run on
the ``eco`` variant.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - state
   * - GDS
     - ``6_final.gds``, with the kit RAMs merged
     - ``eco`` variant, built by ``make eco``
   * - netlist
     - ``6_final.v``
     - ``eco`` variant, built by ``make eco``
   * - SPEF
     - ``6_final.spef`` (nominal), ``6_final_slow.spef`` and ``6_final_fast.spef``
       (1.11 and 0.89 times nominal RC), extracted by OpenRCX
     - ``eco`` variant, built by ``make eco``
   * - LEF
     - ``palermo_peq.lef``
     - built as a rectangle, not the L (open)
   * - Liberty
     - ``palermo_peq_slow.lib``, ``palermo_peq_fast.lib``
     - built for the slow and fast corners under the flow's constraints,
       not per mode and not at the typical corner (open)
   * - SDC
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - kept in the repository, not exported by ``make views`` (open)

The flow's abstract step describes the block as its whole box, and because it
bloats the obstruction of every layer in use, it also blocks those layers
over the notch. The hand-off LEF must give the box as its size, the two legs as OVERLAP
rectangles and no obstruction over the notch. Its timing models come from the
flow's constraints, which leave ``scan_en`` free, so a model for each mode
needs that mode's own constraints. Both SDC files source a helper of the
installed sign-off tool for port delays at the mean clock arrival, so the
exported constraints must carry that definition with them.

Outline and keep-outs
---------------------

The box is 2,228.64 x 1,485.54 um, and the notch is its upper-right
780.00 x 669.06 um, from x = 1,448.64 um and y = 816.48 um (flow run base at
commit 4b1bb23, floorplan stage). The outline is derived from the netlist on
every run until it is frozen at RTL freeze.

- The notch holds no cell, row, wire, supply strap or fill of the block on
  any layer, so the DDC can use it whole.
- The block routes signals on Metal2 to Metal5 and builds its grid on
  Metal1, Metal5 and TopMetal1.
- TopMetal2 is left to the chip over the whole block.

Supply
------

VDD and VSS are pins on the block's TopMetal1 straps, which run vertically
over the whole L, 2.2 um wide at a 75.6 um pitch. The chip connects them from
TopMetal2. The block's static IR drop is held under 3% per rail from these
pins, and the drops of the two levels add, so the chip's own grid must keep
its drop to the pins inside the chip's share.

Ports and clocks
----------------

========================================= ==============================================
edge                                      ports
========================================= ==============================================
left, at the junction of the two legs     ``clk_core``, ``rst_core_n``, ``scan_clk``,
                                          ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
                                          ``scan_out[7:0]``
both notch edges, from the inner corner   ``clk_smp``, ``rst_smp_n``, ``smp_valid``,
                                          ``smp_data[33:0]``
bottom, right of the line RAMs            ``clk_mom``, ``rst_mom_n``, ``gate_valid``,
                                          ``gate_ready``, ``gate_data[35:0]``
========================================= ==============================================

The plan gives each pin's layer and position. The port budgets that the block
is timed to are in ``constraints/func.sdc`` and count from the mean clock
arrival at the port registers. Each clock's insertion is to stay under 2.7 ns
so that the chip can balance it with the neighbouring blocks. It has not been
measured yet.

Resets and shift
----------------

The interface note gives each reset's minimum length, what it clears and how
the ports behave around it (section Resets), and the order in which shift is
entered and left (section Scan shift). The chip's reset and test controllers
must follow those rules. In shift every flop runs on ``scan_clk`` in 8
chains, each inside one clock domain (chain 0 ``clk_smp``, chain 1
``clk_mom``, chains 2 to 7 ``clk_core``), and the RAMs are disabled.
