palermo_peq interface
=====================

palermo_peq takes the DDC's complex baseband on ``clk_smp``, equalizes each
pulse's range line with taps solved from that pulse's burst, and sends the
line to the moment processor on ``clk_mom``. This note gives what is seen at
the ports and registers. The arithmetic is in the plan (``doc/plan.rst``,
section Arithmetic), and it is bit exact.

Ports
-----

=============== ===== ========= ===========================================================
port            dir   clock     function
=============== ===== ========= ===========================================================
clk_core        in    -         120 MHz processing clock
rst_core_n      in    async     ``clk_core`` domain reset, active low
clk_smp         in    -         40 MHz DDC clock
rst_smp_n       in    async     ``clk_smp`` domain reset, active low
smp_valid       in    clk_smp   a word is on ``smp_data``
smp_data[33:0]  in    clk_smp   {kind[1:0], I[15:0], Q[15:0]}
clk_mom         in    -         100 MHz moment processor clock
rst_mom_n       in    async     ``clk_mom`` domain reset, active low
gate_valid      out   clk_mom   a word is on ``gate_data``
gate_ready      in    clk_mom   the moment processor takes the word
gate_data[35:0] out   clk_mom   {tag[3:0], payload[31:0]}
scan_clk        in    -         25 MHz shift clock
scan_mode       in    static    1 in shift, 0 in functional mode
scan_en         in    scan_clk  shift enable
scan_in[7:0]    in    scan_clk  chain inputs
scan_out[7:0]   out   scan_clk  chain outputs
=============== ===== ========= ===========================================================

A word on ``smp_data`` is taken on every rising ``clk_smp`` edge with
``smp_valid`` high. The DDC sends at most one word every fourth cycle. A word
on ``gate_data`` is transferred on every rising ``clk_mom`` edge with both
``gate_valid`` and ``gate_ready`` high. ``gate_valid`` and ``gate_data``
never change while ``gate_valid`` is high and ``gate_ready`` is low. Words
that wait in the block leave back to back, one on every ``clk_mom`` edge while
``gate_ready`` is high.

Sample stream
-------------

==== ============= =========================================
kind name          payload {I, Q}
==== ============= =========================================
01   burst         one burst sample, Q1.15 each
10   echo          one range gate, Q1.15 each
11   configuration one configuration word (below)
00   reserved      dropped and flagged as a dropped word
==== ============= =========================================

A pulse is a burst packet followed by an echo packet. Configuration words
are single-word packets. They can come anywhere, also inside a burst or echo
packet, and they never end a packet.

The decoder tracks the kind of the last burst or echo word. A burst word
opens a pulse only when that kind was not burst, so a burst packet is ended
only by an echo word, and two pulses need an echo packet between their
bursts. The framing rules are:

- A pulse opens on a burst word that follows an echo word. Pulses are
  numbered from 0 after ``rst_core_n``, modulo 256, in the order they open,
  and pulse n uses burst window n mod 2 and line buffer n mod 2.
- If that window or that line buffer is still owned by an earlier pulse,
  the new pulse is dropped whole. It gets no number, all its words are
  dropped, and it is counted in ``DROPPED`` and in the next header.
- The first 64 burst words are stored. Later burst words are dropped and the
  pulse's header sets ``BURST_LONG``.
- The first echo word ends the burst and starts the line. The pulse records
  its burst length (1 to 64).
- The first ``GATES`` echo words (as recorded at the pulse's first word) are
  stored and then the line is complete. Later echo words are dropped words.
- A burst word that opens a pulse while the previous pulse's line is still
  short of its count closes that line as cut. The cut line is equalized with
  the gates it has, and its header sets ``LINE_CUT``. A burst word whose
  pulse is dropped closes the line in the same way.
- An echo word with no line open is a dropped word.
- After any reset of ``clk_core`` or ``clk_smp``, and after a word that the
  sample port marks as following a loss, the decoder resynchronizes, and
  each such reset or marked word starts it again. It drops burst and echo
  words. It ends on an echo word, or on a configuration or reserved word
  when no burst word has been dropped since it started, and only a later
  burst word can open a pulse. Burst words dropped during resynchronization
  count as the last burst word, so the rest of a cut burst is dropped up to
  its echo packet, also when configuration or reserved words come inside
  it. Configuration words are executed during resynchronization. Note that a burst whose first word is
  the first word after a reset is dropped whole, so after a reset the DDC
  must send an echo or configuration word before the first burst. A word
  that the decoder takes in the cycle in which it first sees the ``clk_smp``
  reset counts as the first word after that reset. A loss that ends exactly
  before a configuration or reserved word, with the rest of the burst behind
  that word, cannot be told from a new burst. The rest then opens a pulse
  with a shorter burst and the phase of its own word ``REF_INDEX``, and that
  pulse is lost when the rest has no more than ``REF_INDEX`` words.
- Dropped words set ``DROPPED_WORDS`` in the next header, and each dropped
  word sets at most one flag. Every word dropped during resynchronization, including
  the echo or reserved word that ends it, sets ``RESYNC`` and no other flag.
  A dropped pulse sets ``PULSE_DROPPED`` once, when it is dropped. Its later
  burst and echo words set no flag, and a reserved word among them sets
  ``DROPPED_WORDS``. Burst words past 64 set only ``BURST_LONG``.

A pulse is usable when its burst ended normally (by an echo word) with more
than ``REF_INDEX`` words. A usable pulse is always solved. A pulse is lost
when its burst is cut by a reset of ``clk_smp`` or when its burst is too
short for its reference sample. A lost pulse sends
no line, releases its window and line buffer, is counted in ``LOST`` and sets
``PULSE_LOST`` in the next header. A lost pulse whose burst was usable is
still solved, so its taps seed the next solve. A pulse whose burst is too
short is lost when its burst ends and releases its buffers then. Its echo
words are still taken as its line, so they are not dropped words.

Configuration words
-------------------

The payload of a configuration word is {op[1:0], 6'b0, address[7:0],
data[15:0]}.

== ======= ===================================================================
op name    action
== ======= ===================================================================
01 write   writes ``data`` to the register at ``address``
10 read    queues a status reply with the register's value
00 none    ignored
11 none    ignored
== ======= ===================================================================

Writes to read-only or unused addresses are ignored. Reads of unused
addresses reply with 0. EPOCHS and GATES compare the whole 16-bit data with
their bounds, and the other registers keep the bits of their field and
ignore the rest.

Registers
---------

======= ============ ==== ======= ==============================================================
address name         type reset   function
======= ============ ==== ======= ==============================================================
0x00    ID           RO   0x5045  block identifier
0x01    EPOCHS       RW   12      [4:0] LMS epochs; a larger write stores the bound (table below)
0x02    MU_SHIFT     RW   4       [3:0] step size 2^-MU_SHIFT
0x03    REF_INDEX    RW   0       [5:0] burst word whose phase is taken
0x04    TARGET_BANK  RW   0       [0] target bank used by new pulses
0x05    GATES        RW   2048    [11:0] gates per line; 0 or above 2048 stores 2048
0x06    TGT_POINTER  RW   0       [6] bank, [5:0] word of the next target write
0x07    TGT_I        RW   0       [15:0] I half of the next target word
0x08    TGT_Q        WO   -       writing commits {TGT_I, data} to the target; reads return 0
0x09    STATUS       RO   -       fields below
0x0A    PULSES       RO   0       [15:0] pulses opened, modulo 2^16
0x0B    DROPPED      RO   0       [15:0] pulses dropped, saturating
0x0C    LOST         RO   0       [15:0] pulses lost, saturating
0x0D    REFUSED      RO   0       [15:0] target writes refused, saturating
0x0E    LANES        RO   -       [15:8] cycles per pass P, [1:0] LANES
0x0F    SATURATED    RO   0       [15:0] gates with I or Q at full scale, saturating at 65,535
======= ============ ==== ======= ==============================================================

EPOCHS is bounded so that the MAC array's busy time for one pulse (its solve
and a full line) stays inside the PRT of the highest sustained PRF at each
lane count: 500 us (2 kHz) at one lane and 400 us (2.5 kHz) at two and
three.

===== ===== ============
LANES P     EPOCHS bound
===== ===== ============
1     16    12
2     8     24
3     6     31
===== ===== ============

STATUS fields:

======= ===================================
bits    field
======= ===================================
[1:0]   burst window owned, per window
[3:2]   line buffer owned, per line
[5:4]   target bank in use, per bank
[7:6]   target bank valid, per bank
[11:8]  seed set valid, per set
[13:12] last solved set (0 before the first solve)
[15:14] 0
======= ===================================

A window's owner bit is set when its pulse opens and clears when the pulse's
solve ends. A line buffer's owner bit clears when the equalizer has handed
the line's last gate to the output formatter. A lost pulse releases both
when it is lost.

EPOCHS, MU_SHIFT, REF_INDEX, TARGET_BANK and GATES are recorded by each pulse
at its first burst word. A later write changes only pulses that open after
it.

Target writes
~~~~~~~~~~~~~

The host loads a target bank by writing ``TGT_POINTER``, then ``TGT_I`` and
``TGT_Q`` for each word. Writing ``TGT_Q`` commits the word and advances the
word field of ``TGT_POINTER`` by one, modulo 64. A commit to word 0 clears
the bank's valid bit and a commit to word 63 sets it. ``rst_core_n`` clears
both valid bits.

A bank is in use from the first burst word of a pulse that recorded it until
that pulse's solve ends, or until the pulse is lost without a solve. A
commit to a bank in use is refused: nothing is written, the pointer does not
move, ``REFUSED`` counts it and the next header sets ``CONFIG_REFUSED``. The
host can read the in-use bits in ``STATUS``.

A solve whose recorded bank is not valid runs no epochs. Its solved taps are
its seed, and its header sets ``TARGET_INVALID``.

Seeds
~~~~~

Each solve starts from the solved taps of the last solve that ended. Before
the first solve after ``rst_core_n`` there is none, and the seed is the unit
impulse (tap 0 = 1.0, other taps 0). The header then sets ``SEED_IMPULSE``.

Saturated gates
~~~~~~~~~~~~~~~

``SATURATED`` counts the gates that the equalizer hands to the output
formatter with I or Q at full scale (0x7FFF or 0x8000), as they go into the
gate stream. Every gate that is handed over counts. This includes the gates
of a cut line and the gates that the formatter discards at full rate during
a ``clk_mom`` reset, although those never reach ``gate_data``. A gate counts
once, whether I, Q or both are at full scale.

A gate is counted at the ``clk_core`` edge that ends the cycle in which it is
handed over. A read whose configuration word is decoded in a later cycle sees
it, and the reply carries the count at decode. A status reply is never sent
inside a line packet, so a read issued while a line is handed over waits for
the end of that line and returns a count between the count before the line
and the count after it. At the ports, a reply that follows a line packet,
with no other line handed over between them, holds at least the count before
that line and at most the count after it. A read issued after the last gate
of a line has left on ``gate_data`` includes the whole line.

Only ``rst_core_n`` clears ``SATURATED``. ``rst_smp_n`` and ``rst_mom_n``
leave it as it is. Writes to it are ignored. At 65,535 the count stops and
holds until ``rst_core_n``.

Gate stream
-----------

Every packet on ``gate_data`` starts with a header word.

=== ============ ===================================================================
tag name         payload
=== ============ ===================================================================
1   line header  {pulse[7:0], flags[11:0], gate_count[11:0]}
2   line info    {dropped[7:0], phase[15:0], burst_length[6:0], 1'b0}
3   gate         {I[15:0], Q[15:0]}, Q1.15, rounded and saturated
4   status reply {address[7:0], 8'b0, data[15:0]}
=== ============ ===================================================================

A line packet is a line header, a line info word and ``gate_count`` gates,
in gate order. A status reply is a packet of one word. Status replies are
sent in request order, and never inside a line packet. Between packets a
waiting status reply goes ahead of a waiting line. The status queue holds 4
replies. A read that finds it full is dropped and sets ``STATUS_LOST``.
With ``gate_ready`` held low, 19 words wait between the formatter and
``gate_data`` besides the status queue: 16 in the gate FIFO, two in the
formatter's output queue and one in the gate port's register.

``phase`` is the burst phase in binary angle (2^16 is one turn), ``dropped``
counts dropped pulses since the last line header (saturating at 255), and
``burst_length`` is the stored burst length.

Line header flags:

==== ============== ===========================================================
bit  flag           meaning
==== ============== ===========================================================
0    SEED_IMPULSE   this pulse's solve started from the unit impulse
1    PULSE_DROPPED  a pulse was dropped since the last line header
2    BURST_LONG     this pulse's burst had more than 64 words
3    TARGET_INVALID this pulse's target bank was not valid, so no epochs ran
4    DROPPED_WORDS  echo or reserved words were dropped since the last header
5    LINE_CUT       this line was cut short of its recorded gate count
6    PULSE_LOST     a pulse was lost since the last line header
7    RESYNC         words were dropped while resynchronizing since the last header
8    OUTPUT_LOST    output was discarded during a ``clk_mom`` reset since the last header
9    CONFIG_REFUSED a target write was refused since the last line header
10   STATUS_LOST    a status reply was dropped since the last line header
11   RESTART        first line header after ``rst_core_n``
==== ============== ===========================================================

"Since the last line header" events are collected from the moment that the
previous line header was written into the gate FIFO, and cleared when this
one is. An event in the cycle that a header is written goes into the next
header. A header discarded during a ``clk_mom`` reset clears nothing, so its
events go into the next header that is written. The same holds for a header
that a ``clk_mom`` reset clears from the gate FIFO or the gate port's register
before it is taken, and the dropped count of its info word is then added to
the next info word's count (saturating at 255).

Throughput
~~~~~~~~~~

With ``gate_ready`` high a line leaves at one gate every P ``clk_core``
cycles (16 at one lane, 8 at two, 6 at three), so at two lanes the time
between two gates of a line at the port is 66.7 ns within one ``clk_mom``
cycle.

Each lane count is rated for a PRF. With full 64-word bursts, 2,048-gate
lines, 12 epochs and ``gate_ready`` high, pulses at the rated PRF are all
taken, none is dropped, and the time from a pulse's first burst word at
``smp_data`` to the last gate of its line at ``gate_data`` stays within one
PRT:

===== ========= ======= ==================================
LANES rated PRF PRT     latency limit, ``clk_core`` cycles
===== ========= ======= ==================================
1     2 kHz     500 us  60,000
2     2.5 kHz   400 us  48,000
3     2.5 kHz   400 us  48,000
===== ========= ======= ==================================

Above the rated PRF the MAC array falls behind. A burst that finds its
window or line buffer still owned is dropped whole, ``DROPPED`` counts it and
the next line header sets ``PULSE_DROPPED`` with the count in its line info
word. One lane at a 400 us PRT is such a case.

Shared resources
----------------

Each RAM has one port and a fixed-priority arbiter. A request that loses
waits and is served later, in its own order. No client reads what another
client is writing in the same cycle.

============ ====================================== ======================================
store        clients, highest priority first        outcome when requests meet
============ ====================================== ======================================
burst RAM    capture write, target write, solver    a burst word is written the cycle it
                                                    is offered; the solver waits
line RAMs    echo write, equalizer read             echo writes and equalizer reads meet
                                                    only on different lines, so the
                                                    order is free
tap RAM      solver, equalizer                      never requested together, because the
                                                    MAC array runs one job at a time
============ ====================================== ======================================

Other places where requests can meet:

- A target write and a solve on one bank cannot meet. The write is refused
  while the bank is in use.
- A register write and a pulse opening in the same cycle: the pulse records
  the values from before the write.
- A status read and a line in flight: the reply waits for the line's end.
- Echo writes and equalizer reads on one line cannot meet, because a line is
  equalized only once it is complete and is written again only by a pulse
  that opens after its owner bit clears.
- Jobs on the MAC array run one at a time in the order they became ready. A
  solve and an equalize job ready in the same cycle run solve first.
- A job that ends and a pulse that opens on its buffer in the same cycle:
  the buffer is still owned, so the pulse is dropped.
- A target commit in the cycle that the last solve on its bank ends is
  refused.
- A register read in the cycle that a counter or status bit changes returns
  the value from before the change.
- A status read that finds the queue full is dropped, even when a reply
  leaves in the same cycle.

Resets
------

Each domain reset is asserted asynchronously and released in its own clock.

=========== ================================= ===================================
reset       minimum length                    what it clears
=========== ================================= ===================================
rst_core_n  8 ``clk_smp`` cycles (200 ns)     every ``clk_core`` register, register
                                              file, counters, owner, valid and
                                              in-use bits, both FIFOs' core sides
rst_smp_n   8 ``clk_smp`` cycles (200 ns)     sample port, sample FIFO write side
rst_mom_n   16 ``clk_mom`` cycles (160 ns)     gate port, gate FIFO read side
=========== ================================= ===================================

A reset of one domain never clears a register of another domain
asynchronously. Each FIFO side that is reset sends a request through a
two-flop synchronizer to the far side. The far side stops its handshake on
its own clock edge, holds its own pointers clear and returns an acknowledge,
and only then does the reset side clear its own pointer. The reset side
leaves this state when its reset has ended and the exchange is done, and the
far side leaves it when it sees the request fall. The minimum lengths cover
that exchange, and the exchange completes even when a reset is shorter.

- ``rst_smp_n`` alone: the sample port drops words. The decoder closes the
  open packet as cut (a cut burst loses its pulse, a cut line is equalized
  with the gates it has) and resynchronizes.
- ``rst_mom_n`` alone: ``gate_valid`` is low. The formatter discards the rest
  of the current packet and every later packet at full rate until the reset
  has ended, and the next line header sets ``OUTPUT_LOST``. Lines that leave
  after the release are whole. Words in the gate FIFO and in the gate port's
  register are cleared with it. When a word that was not yet taken is
  cleared, whether part of a line or a status reply, the next line header
  sets ``OUTPUT_LOST`` and carries the events of every line header cleared.
- ``rst_core_n`` alone: all processing stops and every word in flight is
  lost. The sample port drops words, ``gate_valid`` falls within 60 ns of the
  assertion, and the first line header after the release sets ``RESTART``.
  A word taken at ``gate_data`` before ``gate_valid`` falls is whole.

No port accepts a transfer while the logic behind it is in reset. Each
reset is released through a two-flop synchronizer, so after ``rst_smp_n``
alone a word on ``smp_data`` is accepted from the third rising ``clk_smp``
edge after ``rst_smp_n`` rises, and words on the first two edges are
dropped. ``gate_valid`` is low for at least the first two ``clk_mom`` cycles
after ``rst_mom_n`` rises.

The far side of a FIFO sees a release later than the reset side:

- After ``rst_core_n`` alone, a word on ``smp_data`` is accepted from the
  fifth rising ``clk_smp`` edge after ``rst_core_n`` rises. Whether a word on
  an earlier edge is accepted is free.
- When ``rst_core_n`` and ``rst_smp_n`` overlap, a word is accepted from the
  tenth rising ``clk_smp`` edge after the later of the two rises, and whether
  a word on an earlier edge is accepted is free.
- After ``rst_mom_n`` alone, the formatter keeps discarding for up to 12
  ``clk_core`` cycles after ``rst_mom_n`` rises.

These bounds hold for resets of at least their minimum length that begin
after the previous exchange of the same FIFO has finished, which is at most
ten ``clk_smp`` cycles (250 ns) after the later release. The first word
accepted after any reset carries the loss mark.

Stopped clocks
--------------

Any one functional clock may stop while the other two run and no reset is
asserted. Its domain stands still with its state kept and goes on where it
stopped once the clock runs again.

- ``clk_core`` stopped: the sample port goes on taking words into the
  sample FIFO, which holds 8 words. No word is dropped while the FIFO has
  room. When ``clk_core`` runs again the words that waited are decoded in
  order, one per ``clk_core`` cycle, and burst and echo words among them give
  the same lines as at the DDC's rate; a burst's reference sample is kept
  while the CORDIC works on the other window's. A word that finds the FIFO
  full is dropped, and the first word written after a drop carries the loss
  mark, so the decoder cuts the open packet and resynchronizes as after a
  reset (a cut burst loses its pulse, and the next header sets ``RESYNC``).
  On ``gate_data`` the words that had reached the ``clk_mom`` side still
  leave while ``gate_ready`` is high, then ``gate_valid`` stays low until
  ``clk_core`` runs again. A line that was leaving then goes on whole.
- ``clk_smp`` stopped: no word is taken. Everything already in the block
  goes on, lines leave at their rate, and an open burst or line waits for
  its next word.
- ``clk_mom`` stopped: ``gate_valid`` and ``gate_data`` hold their values
  and nothing is transferred. The block goes on as with ``gate_ready`` low:
  the gate FIFO fills and then the line in flight waits. When ``clk_mom``
  runs again the words leave as usual and the line goes on whole.

A clock must not stop while a reset exchange of its FIFO is still running,
which ends at most ten ``clk_smp`` cycles (250 ns) after the later release.
The exchange needs both clocks. When ``clk_mom`` stops earlier, the gate
FIFO's exchange waits for it and the formatter goes on discarding until
``clk_mom`` runs again, so lines and status replies that reach the formatter
in that time are lost. This is how releases 1.0 and 1.1 behave.

Scan shift
----------

In shift ``scan_mode`` and ``scan_en`` are 1 and every flop runs on
``scan_clk``. RAMs are disabled, so shift never writes them. To enter shift,
assert all three resets and then raise ``scan_mode``. To leave it, lower
``scan_mode`` with all three resets asserted, and hold them for their
minimum lengths afterwards, because shift leaves random state in every flop.
