Routed slew on the solver operand select (full-9)
=================================================

Run full-9 left global route with +0.211 ns of setup slack at the slow
corner, and the ECO round read -0.988 ns on the routed database, from
``u_lms_solver.slot_select[12]`` to ``u_lms_solver.mac_operand_b[5]``. The
two slow stages of that path are a ``sg13g2_buf_1`` fanout buffer
(``fanout10795``) and the ``sg13g2_nand3b_1`` (``_56021_``) that drives the
register across the solver. We re-timed full-9's own databases to find out
why global route did not show the miss. No flow setting or design file was
changed, and the global-route stage was not run again.

Method
------

Every session was ``openroad -no_init -no_splash -threads 4 -exit`` with
the libraries of flow/libraries.mk.

- Global route: ``5_1_grt.odb`` with ``5_1_grt.sdc``, slow and fast corners,
  ``source flow/layer_rc.tcl``, ``set_propagated_clock``, then
  ``estimate_parasitics -global_routing`` as the stock open script does. The
  Steiner figures come from ``estimate_parasitics -placement`` in the same
  session. Layers come from ``report_wire_length -global_route -verbose``.
- Routed: ``eco/6_0_renamed.odb`` with ``func.sdc`` and one SPEF, as
  flow/eco_check.tcl times it. The SPEF is either the ECO round's
  ``eco/6_0_slow.spef`` (OpenRCX at 1.15 times nominal) or our own
  extraction of the same database at 1.11 (flow/eco_extract.tcl with
  ``ECO_RC_SCALE=1.11``, written outside the build folder).
- Routed lengths by layer come from the ``ROUTED`` segments of
  ``base/6_final.def``. Ground and coupling capacitance come from the
  ``*CAP`` section of ``6_0_slow.spef``.

Our global-route session reproduces the stage. It gives
``u_equalizer.word_request[10]`` +0.107 ns, and the stage's metrics
(``5_1_grt.json``, ``globalroute__timing__setup__ws``) give 0.1056 ns on
that endpoint.

Cause
-----

There are two causes, and they add up. The first is the fanout repair in
flow/global_route_repair.tcl. That hook runs ``repair_design`` after the
stock script has repaired timing and reported its metrics, and nothing
times the design after it. In full-9 it inserted 14 buffers for the eight
fanout violations that the metrics listed. One of them, ``fanout10795``, took
eight of the nine loads of ``wire6743`` (``sg13g2_buf_8``), spread over
1,181 um of global route, and added 1.01 ns to this path. ``5_1_grt.odb``
as written reads -0.281 ns worst and -0.116 ns on this path with the
global-route estimate. The flow's own figures, +0.211 ns from the repair
and +0.106 ns in the stage's metrics, were both taken before the hook ran.

The second cause is the Metal5 capacitance. The routed operand net is
738 um long, 95% of it on Metal5, with the same layers as the guide
(763 um) and about the length of its bounding box (739 um), so detailed
routing made no detour. The global-route estimate gave it 0.077 pF because
the platform's Metal5 value in setRC.tcl, which layer_rc.tcl scales by
1.11, is 0.0857 fF/um. That is half the value of the other layers.
OpenRCX gives Metal5 0.174 fF/um on this database over 11,923 nets. On this
net 0.090 pF of the 0.147 pF is coupling to ``net9615``, which runs on the
next Metal5 track (0.42 um away) for the full 698 um. The platform's value
is close to the fitted ground part alone (0.077 fF/um), the value for a
Metal5 wire with no neighbours.

The repair margins were not the limit. At global route the nand3b_1 output
was at 1.065 ns and 0.077 pF, far inside the kit's 2.507 ns and 0.300 pF
less SLEW_MARGIN and CAP_MARGIN of 20%. SETUP_SLACK_MARGIN of 0.3 ns is a
third of the 0.87 ns that the estimate missed on this path, and it never
applied to the hook's buffer. The ECO round extracts at 1.15 times nominal,
while the flow and our own checks use 1.11. That difference costs 0.194 ns
here.

Report lines
------------

The stage's last timing repair and its hook (``base/5_1_grt.log``)::

    final |  1 |  222 |  22 |  0 |  20 |  +0.1% |  0.211 |  0.0 |  0.0 |  13 | u_equalizer.word_request\[10\]$_DFFE_PN0P_/D
    [INFO RSZ-0035] Found 8 fanout violations.
    [INFO RSZ-0038] Inserted 14 buffers in 17 nets.

``5_1_grt.odb``, global-route estimate, path stages (``report_checks
-fields {slew capacitance fanout input_pin}``)::

     8    0.200    1.260    0.987    5.259 ^ fanout10795/X (sg13g2_buf_1)
     1    0.077    1.065    1.049    9.845 v _56021_/Y (sg13g2_nand3b_1)
                                     -0.116   slack (VIOLATED)

``6_0_renamed.odb`` with ``6_0_slow.spef``::

     8    0.246    1.548    1.207    5.419 ^ fanout10795/X (sg13g2_buf_1)
     1    0.150    2.035    1.774   10.512 v _56021_/Y (sg13g2_nand3b_1)
                                     -0.988   slack (VIOLATED)

The two Metal5 runs in ``base/6_final.def``::

    - net9615 ( fanout9146 A ) ( fanout9487 A ) ( fanout9623 A ) ( wire9624 X ) + USE SIGNAL
      NEW Metal5 ( 117120 860160 ) ( 1095840 * )
    - u_lms_solver.g_operand\[0\].operand_b\[5\] ( u_lms_solver.mac_operand_b\[5\]$_DFF_PN0_ D ) ( _56021_ Y ) + USE SIGNAL
      NEW Metal5 ( 180480 860580 ) ( 878400 * )

and the coupling in ``6_0_slow.spef`` (``*19188`` is ``net9615``)::

    *D_NET *43622 0.147327
    14 *19188:20 *43622:18 0.08975

Figures
-------

The two nets, from global route to the ECO round (capacitance in pF
including pins, slew and delay in ns, slow corner):

=============================== ================ ============ ================ ================
figure                          global route     Steiner      routed, 1.11     routed, 1.15
=============================== ================ ============ ================ ================
operand net length (um)         763              739 (box)    738              738
operand net on Metal5 (um)      706              no layers    698              698
operand net capacitance         0.077            0.145        0.145            0.150
nand3b_1 output slew            1.065            1.965        1.966            2.035
nand3b_1 delay                  1.049            1.710        1.719            1.774
buffer net length (um)          1,181            not read     1,085            1,085
buffer net by layer (um)        65/331/360/425   no layers    65/292/326/403   65/292/326/403
buffer net capacitance          0.200            0.233        0.238            0.246
buf_1 output slew               1.260            1.480        1.501            1.548
buf_1 delay                     0.987            1.083        1.174            1.207
path slack                      -0.116           -1.023       -0.794           -0.988
worst setup slack               -0.281           -1.023       -0.794           -0.988
=============================== ================ ============ ================ ================

Layers of the buffer net are Metal2/Metal3/Metal4/Metal5. Global route
and Steiner columns are ``5_1_grt.odb`` with ``estimate_parasitics
-global_routing`` and ``-placement``. The routed columns are
``6_0_renamed.odb`` with our extraction at 1.11 and with ``6_0_slow.spef``.
The Steiner estimate uses ``set_wire_rc -signal`` (0.173 fF/um before
scaling) for every layer, so on this path it was closer to extraction than
the global-route estimate.

The worst slack moved from +0.211 to -0.988 ns (1.199 ns) in four steps:

================================================================ ========= ========= =========
step                                                             worst     change    this path
================================================================ ========= ========= =========
repair_timing, last line (``5_1_grt.log``)                       +0.211              not shown
stage metrics, before the hook (``5_1_grt.json``)                +0.106    -0.105    +0.895 (a)
``5_1_grt.odb`` as written, global-route estimate                -0.281    -0.387    -0.116
``6_0_renamed.odb``, OpenRCX at 1.11                             -0.794    -0.513    -0.794
``6_0_renamed.odb``, OpenRCX at 1.15 (``6_0_slow.spef``)         -0.988    -0.194    -0.988
================================================================ ========= ========= =========

The first change is the incremental routing of the repaired nets and the
antenna repair (220 diodes, 78 jumpers) that the stage ran after
``repair_timing``. The path's +0.895 ns before the hook (a) comes from a
session on ``5_1_grt.odb`` in which the hook's 14 buffers were removed
(``rsz::remove_buffers_cmd`` between ``global_route -start_incremental``
and ``-end_incremental``). That leaves ``wire6743`` driving its nine loads,
with the same eight fanout violations that the hook found.

On this path the 0.678 ns between the global-route estimate and extraction
at the same scale (1.11) splits by net:

- the operand net costs 0.818 ns, of which 0.702 ns is the nand3b_1 stage
  and 0.116 ns is a longer setup time caused by the 2.0 ns slew at D
- the buffer net costs 0.191 ns
- the other nets of the path give back 0.331 ns (0.265 ns of it between
  ``fanout6739`` and ``_56018_``), in line with the lower Metal2 and Metal3
  values of the fit below

Capacitance by layer, from a least-squares fit of the nominal capacitance
(``6_0_slow.spef`` divided by 1.15) against the routed length by layer of
``6_final.def``, over the 11,923 signal nets longer than 50 um:

======== ============== ============== ================ ================
layer    platform       extraction     coupling part    routed (m)
======== ============== ============== ================ ================
Metal2   0.169 fF/um    0.144 fF/um    0.036 fF/um      0.389
Metal3   0.183 fF/um    0.159 fF/um    0.070 fF/um      0.776
Metal4   0.166 fF/um    0.167 fF/um    0.061 fF/um      0.529
Metal5   0.086 fF/um    0.174 fF/um    0.098 fF/um      0.671
======== ============== ============== ================ ================

The 668 nets longer than 200 um that run more than 80% on Metal5 have a
median of 0.174 fF/um and a 90th percentile of 0.233 fF/um. The operand
net is an ordinary Metal5 net, not an outlier.

Next layout
-----------

- layer_rc.tcl should scale layer values fitted to an OpenRCX extraction
  of this design's routed database rather than the platform's values. The
  main change is Metal5 capacitance from 0.086 to 0.174 fF/um.
- The hook's ``repair_design`` should be followed by a ``repair_timing``
  on global-route parasitics, so that the stage's figure describes
  ``5_1_grt.odb`` as written.

With the fitted values set in a session on ``5_1_grt.odb``, the
global-route estimate puts 0.145 pF and 1.964 ns on the nand3b_1 and gives
the path -1.120 ns at 1.11. That is 0.33 ns more pessimistic than
extraction (-0.794 ns), 0.22 ns of it on the short logic nets between
``fanout6739`` and ``_56018_``, so the fit should be repeated on the next
routed database.

Not checked
-----------

- The global-route stage was not rerun, and the flow wrote no database
  between its timing repair and the hook. The path's +0.895 ns before the
  hook rests on the buffer removal above. Other paths in that session are
  not reliable (worst -0.339 ns on ``u_equalizer.mac_operand_b[23]``),
  because the removal also undid the hook's long-wire buffers.
- The 0.105 ns between ``repair_timing`` and the metrics was not split
  between incremental routing and antenna repair.
- The fit is linear, leaves out vias, and covers capacitance only.
  Extracted Metal5 resistance on the operand net is 0.44 ohm/um against
  the platform's 0.68 ohm/um, so resistance does not add to the miss. The
  resistance of the other layers was not compared.
- The fitted values were tried only in a session. They were not tried in a
  flow run, at the fast corner or for hold.
- Of the paths that the ECO round missed, only the ones to
  ``mac_operand_b[5]`` and ``mac_operand_b[3]`` were read (``[3]``:
  -0.281 ns at global route, -0.270 and -0.450 ns routed at 1.11 and 1.15).
