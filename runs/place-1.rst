First placement: supply checks
==============================

The first two runs of ``make place`` at commit ``4b1bb23`` (before the fixes
below) stopped in our own check after global placement
(``flow/place_checks.tcl``).

The first stopped on unconnected supply pins::

    [ERROR FLW-0931] 186 supply pins are unconnected, for example output3362/VDD output3362/VSS ...

The port buffers are added after the power grid is built, and the flow runs
``global_connect`` again only at the final report. The check now runs
``global_connect`` before it looks, so a pin that no rule can connect still
fails.

The second stopped in ``check_power_grid``::

    [WARNING PSM-0039] Unconnected instance u_capture.pending_sample\[41\]$_DFFE_PN0P_/VDD at location (190.919um, 692.804um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

After global placement the standard cells are not yet on rows, so they do
not touch the rails. The grid check now runs with ``-floorplanning``, which
judges the straps, the macros and the tap cells. The standard cells are
judged at sign-off, on the routed database.

Both failures showed the checks working on a real fault of the flow.
