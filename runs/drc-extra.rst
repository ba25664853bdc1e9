Extra DRC rule groups
=====================

Sign-off runs the kit's main DRC rules. The kit's extra rule groups are left
out of every release run of over 10,000 cells, and in run full-3 one of them
was still running after 2.5 hours. They are run here on their own, from
signoff/palermo_peq_drc_extra.toml (``extra_rules = true``, ``patience =
8``), with the variant naming the database (``eco``, release 1.0's, by
default)::

    signoff run signoff/palermo_peq_drc_extra.toml --only drc -j 4

Release 1.0
-----------

Run drc-extra-1 read release 1.0's ECO database and GDS as run full-11
built them (``eco/6_final.odb``, SHA-1 ``58f41377``; GDS SHA-1
``d4c73ec1``). It started at 08:04 and ended after 10,597 s (2 h 57 min)::

    PASS  drc          3 of 3 items passed, 10597 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

The groups ran four at a time. The latch-up group (``extra4``, rules LU.c
and LU.c1) runs on one thread and took 2 h 48 min, so it sets the time of
the whole run.

====== ============ =======
group  time (s)     markers
====== ============ =======
front  541          0
back   493          0
wells  608          0
extra0 5,361        0
extra1 810          0
extra2 792          0
extra3 950          0
extra4 10,086       0
extra5 633          0
====== ============ =======

No marker was found, so no release 1.0 cell needs a note.

Release 1.1
-----------

Run drc-extra-2 reads release 1.1's database and GDS from run eco-3
(``eco_saturated/6_final.odb``, SHA-1 ``ef18b810``; GDS ``8fe958fe``), with
the same patience::

    signoff run signoff/palermo_peq_drc_extra.toml --only drc -j 4 -D variant=eco_saturated

It was started at 11:45, while eco-3's sign-off ran on the same GDS, which
then passed. Eight of the nine groups finished without a marker, and the
latch-up group, started at 11:55, was still running when the session that
ran it ended, which stopped it with an empty log:

====== ============ =======
group  time (s)     markers
====== ============ =======
front  429          0
back   470          0
wells  495          0
extra0 5,367        0
extra1 975          0
extra2 1,064        0
extra3 1,040        0
extra4 stopped      none read
extra5 745          0
====== ============ =======

Run drc-extra-3 repeated the whole command on the same GDS (SHA-1
``8fe958fe``) with the same configuration and patience, from 13:47 to 16:46. It
passed after 10,700 s (2 h 58 min)::

    PASS  drc          3 of 3 items passed, 10700 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

The times below run from each group's command file to its report. The
latch-up group again set the time of the run.

====== ============ =======
group  time (s)     markers
====== ============ =======
front  509          0
back   697          0
wells  530          0
extra0 5,166        0
extra1 1,019        0
extra2 1,041        0
extra3 1,021        0
extra4 10,112       0
extra5 721          0
====== ============ =======

No marker was found, so no patch cell needs a fix and no release 1.0 cell a
note. The clean-checkout run full-12 rebuilt the ECO database with the same
SHA-1 as eco-3's (``ef18b810``). Its GDS has another SHA-1 (``23af0cf9``),
but a record-by-record comparison of the two files found the same 7,650,315
records, and only the 335 library and structure date records differ, so
drc-extra-3 holds for full-12's GDS too.
