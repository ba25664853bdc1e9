diff --git a/doc/interface.rst b/doc/interface.rst
index 95f7d53..7650286 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -142,6 +142,7 @@ address name         type reset   function
 0x0C    LOST         RO   0       [15:0] pulses lost, saturating
 0x0D    REFUSED      RO   0       [15:0] target writes refused, saturating
 0x0E    LANES        RO   -       [15:8] cycles per pass P, [1:0] LANES
+0x0F    SATURATED    RO   0       [15:0] gates with I or Q at full scale, saturating at 65,535
 ======= ============ ==== ======= ==============================================================
 
 EPOCHS is bounded so that the MAC array's busy time for one pulse (its solve
@@ -200,6 +201,30 @@ Each solve starts from the solved taps of the last solve that ended. Before
 the first solve after ``rst_core_n`` there is none, and the seed is the unit
 impulse (tap 0 = 1.0, other taps 0). The header then sets ``SEED_IMPULSE``.
 
+Saturated gates
+~~~~~~~~~~~~~~~
+
+``SATURATED`` counts the gates that the equalizer hands to the output
+formatter with I or Q at full scale (0x7FFF or 0x8000), as they go into the
+gate stream. Every gate that is handed over counts. This includes the gates
+of a cut line and the gates that the formatter discards at full rate during
+a ``clk_mom`` reset, although those never reach ``gate_data``. A gate counts
+once, whether I, Q or both are at full scale.
+
+A gate is counted at the ``clk_core`` edge that ends the cycle in which it is
+handed over. A read whose configuration word is decoded in a later cycle sees
+it, and the reply carries the count at decode. A status reply is never sent
+inside a line packet, so a read issued while a line is handed over waits for
+the end of that line and returns a count between the count before the line
+and the count after it. At the ports, a reply that follows a line packet,
+with no other line handed over between them, holds at least the count before
+that line and at most the count after it. A read issued after the last gate
+of a line has left on ``gate_data`` includes the whole line.
+
+Only ``rst_core_n`` clears ``SATURATED``. ``rst_smp_n`` and ``rst_mom_n``
+leave it as it is. Writes to it are ignored. At 65,535 the count stops and
+holds until ``rst_core_n``.
+
 Gate stream
 -----------
 
