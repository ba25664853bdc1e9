View check on the full-5 database (views-1)
===========================================

Run views-1 is ``make views VIEWS_ODB=<full-5 ECO results>/6_final.odb`` at
commit ``c7efcb4``, on the ECO database of run full-5, with 4 sessions of
one thread each at a time. It built every view and its check passed. The
whole target took 4 min 42 s on a busy machine, of which
``make views-check`` takes about 1 min 35 s when run alone. Each timing
model session took about 2 minutes.
The check's last line::

    PASS views: LEF, GDS labels and netlists agree, notch free, slow Liberty setup within 0.02 ns and clock-to-output from -0.6 to +0.02 ns of the database

Model against database
----------------------

The first version of the check timed the database with the SDC's derates
and allowed 0.15 ns either way. It failed on ``gate_ready``::

    FAIL func slow setup gate_ready on clk_mom: Liberty 2.724 ns, database 2.901 ns

``write_timing_model`` leaves the SDC's derates out of its arcs. The chip
applies its own derate to the model, so the models stay as they are, and the
check now times the database without derates. Every input setup then agrees
to the picosecond, but the outputs still failed::

    FAIL shift slow output scan_out[4] on scan_clk: Liberty 2.769 ns, database 3.343 ns

The model's output tables are built from the port buffer and the table's
load, without the wire from that buffer to the pin. ``scan_out[4]`` is driven
by ``output3423`` (``sg13g2_buf_1``), placed beside the chain's last flop,
which drives 0.15 pF of wire to the left edge at a 0.96 ns slew, 0.74 ns of
delay where the model has its lightly loaded table. No option of the model
writer includes that wire. The check therefore allows the model to read up to
0.60 ns faster than the database and never more than 0.02 ns slower, and
doc/integration.rst gives the database's clock-to-output to budget with.
The 0.60 ns bound is views-1's worst case (0.574 ns) with a small margin, so a
later database with a longer wire behind a port buffer fails the check, and
that buffer's placement is then to be looked at.

==================================== =============== =============== ==================
worst difference, Liberty - database with derates    views-1         tolerance
==================================== =============== =============== ==================
func setup ``gate_ready``            -0.177 ns       0.000 ns        -0.02 to +0.02 ns
func setup ``smp_*``                 -0.064 ns       0.000 ns        -0.02 to +0.02 ns
shift setup ``scan_in``              not recorded    0.000 ns        -0.02 to +0.02 ns
func output ``gate_*``               -0.305 ns       -0.233 ns       -0.60 to +0.02 ns
func output ``scan_out``             -0.733 ns       -0.574 ns       -0.60 to +0.02 ns
shift output ``scan_out``            not recorded    -0.574 ns       -0.60 to +0.02 ns
==================================== =============== =============== ==================

The first version also reported missing arcs for every bus bit, because its
Liberty reader did not look inside ``bus`` groups, and it took the ``$`` in
register names of the exported SDC for Tcl variables. Both were fixed before
views-1.

Bad inputs
----------

Each case is a copy of the views-1 folder with one file changed, checked by
``python3 scripts/views/check_views.py <copy>``. Every one exited 1.

.. list-table::
   :header-rows: 1

   * - input
     - check's lines
   * - LEF without pin ``smp_data[5]``
     - ``FAIL GDS labels and LEF pins differ: only in GDS ['smp_data[5]'], only in LEF []``,
       and the same for both netlists
   * - LEF with the long leg's Metal3 obstruction stretched over the whole box
     - ``FAIL LEF: Metal3 obstruction (0.0, 0.0, 2222.88, 1481.76) reaches into the notch (1444.8, 816.48, 2222.88, 1481.76)``
   * - no ``palermo_peq_shift_fast.lib``
     - ``FAIL views: .../palermo_peq_shift_fast.lib is missing or empty``

``make views`` without an ECO database stops before any step::

    views: /work/main/build/flow/results/ihp-sg13g2/palermo_peq/eco/6_final.odb is missing; build the ECO database first (make eco)

Full-9 database (views-2)
=========================

Run views-2 is ``make views`` on the ECO database of run full-9 (commit
``eb0456b``, every port buffer within 40 um of its pin, runs/full-9.rst).
At ``eb0456b`` the check failed on all 88 outputs, now with the models
slower than the database::

    FAIL func slow output scan_out[7] on clk_core: Liberty 3.324 ns, database 3.277 ns

The models carried the SDC's ``set_load`` of 10 fF on top of each table's
load index. Timing the database at 0, 10 and 50 fF on ``scan_out[7]`` gave
3.224, 3.271 and 3.456 ns; the model read 3.277 ns at 1 fF, which is the
database at 11 fF. Commit ``0196460`` writes the models from the SDC
without ``set_load``, as it already did without ``set_driving_cell``. A
trial model so written gave 3.271 ns at 10 fF.

``make views`` at ``0794349`` on the same database took 3 min 55 s and
passed::

    PASS views: LEF, GDS labels and netlists agree, notch free, slow Liberty setup within 0.02 ns and clock-to-output from -0.05 to +0.02 ns of the database

==================================== =============== ==================
worst difference, Liberty - database views-2         tolerance
==================================== =============== ==================
func setup, every input interface    0.000 ns        -0.02 to +0.02 ns
shift setup, every input interface   0.000 ns        -0.02 to +0.02 ns
func output ``gate_*``               -0.019 ns       -0.05 to +0.02 ns
func output ``scan_out``             -0.013 ns       -0.05 to +0.02 ns
shift output ``gate_*``              -0.019 ns       -0.05 to +0.02 ns
shift output ``scan_out``            -0.013 ns       -0.05 to +0.02 ns
==================================== =============== ==================

With the wire behind each port buffer down to tens of microns, the bound
for models faster than the database moved from 0.60 to 0.05 ns in
``0794349``. The check is seen to fail on a bad input under the new bound:
run on the views of full-8 (views built at ``3fe6cf3``, port buffers up to
2,272 um from their pins), it exits 1 with 86 lines such as::

    FAIL func slow output gate_data[34] on clk_mom: Liberty 1.247 ns, database 1.493 ns

View check on the full-11 database (views-3)
--------------------------------------------

Run views-3 is ``make views`` in the clean checkout of ``e54edbb`` of run
full-11, on that run's ECO database, which has the same SHA-1 as full-9's.
It passed::

    PASS views: LEF, GDS labels and netlists agree, notch free, slow Liberty setup within 0.02 ns and clock-to-output from -0.05 to +0.02 ns of the database

Its six timing models, the LEF, both exported SDC files and both netlists
are byte for byte those of views-2 (compared with ``cmp``), and the port
tables that ``scripts/views/port_tables.py`` writes from it differ from
views-2's only in the generated header.

Port-timing tables
------------------

``scripts/views/port_tables.py`` writes the port-timing tables of
doc/integration.rst from a views folder. On a copy of the views-2 folder
with the database's ``gate_ready`` line deleted from
``work/port_timing_func_slow.txt``, it exits 1::

    port_tables: func database: no arc for ``gate_ready`` setup

Release 1.1 (views-4)
---------------------

``make eco-views`` in the development build of run eco-3 built release
1.0's views from full-11's ECO database, then release 1.1's from eco-3's,
and held the second LEF's pins to the first's. Both view checks passed::

    PASS views: LEF, GDS labels and netlists agree, notch free, slow Liberty setup within 0.02 ns and clock-to-output from -0.05 to +0.02 ns of the database
    LEF PINS PASS: 100 pins equal, shapes included

Release 1.0's LEF, netlist, SDC and the models compared here (``func``
slow and fast, ``shift`` typical) are byte for byte views-3's. In release
1.1's integration tables only the six ``clk_core`` chain lengths differ
(1,008 each). eco/compare_lef_pins.py compares every PIN block, shapes
included. On a copy of release 1.0's LEF with one rectangle of
``gate_valid`` moved by 4 um it exits 1::

    pin gate_valid differs
    LEF PINS FAIL: 1 of 100 pins differ

Not checked
-----------

The typical and fast models and all hold arcs are not compared with the
database. The exported SDC is read without STA warnings in the check's own
sessions, but no other tool has read it. The fast models rest on the kit's
-55 C RAM views and are estimates.

Release 1.1 (views-5)
---------------------

Run full-12's build (a clean checkout of ``cf62e27``) ran ``make
eco-views`` after ``make eco-signoff``. Both view checks passed, and the
LEF pins were equal::

    PASS views: LEF, GDS labels and netlists agree, notch free, slow Liberty setup within 0.02 ns and clock-to-output from -0.05 to +0.02 ns of the database
    LEF PINS PASS: 100 pins equal, shapes included

Every view of both releases equals views-4's byte for byte (LEF, both
netlists, SDC, all twelve models and the integration tables), except the
SPEF files, which differ only in their date line, and the GDS files, in
which only the 335 library and structure date records differ (a
record-by-record comparison of each pair).
