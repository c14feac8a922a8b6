Celosia-BCJR interface
======================

This is what the detector shows at its ports and registers, complete enough to
verify it from. Cycles are ``clk`` cycles unless a ``ring_clk`` cycle is
named. The arithmetic, slot mapping and launch rule that the timing below
refers to are in the specification.

Ports
-----

======================= ===== ====== ==========================================
port                    dir   width  function
======================= ===== ====== ==========================================
clk                     in    1      core clock, 741 ps
ring_clk                in    1      register ring clock, 8 ns, asynchronous
rst_n                   in    1      core reset, active low, asynchronous
ring_rst_n              in    1      ring reset, active low, asynchronous
smp_valid               in    1      sample word valid
smp_data                in    256    eight 4D symbols, 8-bit samples
apr_valid               in    1      a-priori word valid
apr_llr                 in    192    eight symbols of four 6-bit LLRs
apr_due                 out   1      an a-priori word is due 4 cycles later
apr_due_slot            out   4      slot of that word
apr_due_first           out   1      that word is word 0 of its sub-block
ext_valid               out   1      extrinsic word valid
ext_llr                 out   192    eight symbols of four 6-bit LLRs
ext_slot                out   4      slot of the extrinsic word
ext_first               out   1      the word is word 0 of its sub-block
ring_in_valid           in    1      ring word valid (``ring_clk``)
ring_in_data            in    16     ring word
ring_out_valid          out   1      ring word valid (``ring_clk``)
ring_out_data           out   16     ring word
scan_en                 in    1      scan shift enable
test_mode               in    1      test mode: reset synchronizers bypassed
scan_in                 in    12     scan chain inputs
scan_out                out   12     scan chain outputs
======================= ===== ====== ==========================================

Every input is sampled and every output driven by a register on the rising
edge of its clock, except the resets.

Streams
-------

Formats
~~~~~~~

* ``smp_data``: symbol i (0 to 7, 0 first in time) in bits ``[32i +: 32]``,
  with XI in bits 7:0, XQ in 15:8, YI in 23:16 and YQ in 31:24, two's
  complement.
* ``apr_llr`` and ``ext_llr``: symbol i in bits ``[24i +: 24]``, with the LLRs
  of XI in bits 5:0, XQ in 11:6, YI in 17:12 and YQ in 23:18, two's
  complement. A positive LLR favours bit 0.

Samples
~~~~~~~

A word is accepted in every cycle where ``smp_valid`` is high and the feeder is
out of reset. If ``rst_n`` rises in cycle r (the first whose ending edge sees
it high), the first word accepted is one on the pins in cycle r + 4, or r + 2
in test mode, and earlier words are ignored. Because r can move by one cycle
when the pin changes close to an edge, the source must wait 8 cycles after
``rst_n`` rises before it sends word 0. The launch rule's t(n) is the cycle in
which word n is on the pins with ``smp_valid`` high. There is no
back-pressure.

The rate rule of the specification (at most 28 valid words in any 32 cycles
and at most 448 in any 512) is the sender's. A word that breaks it is counted
but not used, and STATUS.over_rate is set. Its span and later ones can then be
dropped, or their sub-blocks skipped (specification, Rate rule and dropped
spans). Once no word is flagged from word n on, every sub-block that starts
at word n + 421 or later is exact again.

Sub-block j is made of words 28j to 28j+27, counted from the end of the core
reset. It runs in slot ``j mod 16``.

A-priori words
~~~~~~~~~~~~~~

Each a-priori word m (0 to 27) of a launched span has exactly one due cycle,
``F + 28 + 16m``, where F is the span's launch. Four cycles ahead of it the
detector drives ``apr_due`` high for one cycle with ``apr_due_slot`` and
``apr_due_first`` (high for m = 0). The FEC drives the word with ``apr_valid``
in the due cycle.

* A due word with ``apr_valid`` low is taken as zero and counts in
  APR_MISSING.
* A valid word in a cycle where nothing is due is dropped and counts in
  APR_UNEXPECTED.
* While CONTROL.apr_enable is 0 every word is taken as zero and neither
  counter moves. Announcements continue.
* Words are never shifted: a late word counts as one missing and one
  unexpected word.

Due cycles of different slots never coincide, because each slot launches on
its own phase of the 16-cycle frame.

Extrinsic words
~~~~~~~~~~~~~~~

Extrinsic word m of a span leaves with ``ext_valid`` in cycle
``F + 271 + 16m``, with ``ext_slot`` and ``ext_first``. Every launched span
sends all 28 words, a dropped span zeros. A skipped sub-block is not
launched, so it has no announcements and no extrinsic words. Within a slot the
sub-blocks come in order, and word m carries body symbols 8m to 8m+7.

Register ring
~~~~~~~~~~~~~

The ring is a daisy chain in the ``ring_clk`` domain. A packet is two
consecutive valid words; there is at least one idle cycle between packets.
The ring master sends one request and waits for its response before the next.

======= =============================================================
word    bits
======= =============================================================
0       15:14 op (01 read, 10 write, 11 response), 13:8 hop, 7:0 address
1       write data (request), read data (response)
======= =============================================================

A request with a non-zero hop is forwarded with the hop decremented. One with
hop 0 is taken by this node, which answers with a response packet (op 11, bit
13 set for an error, bits 12:8 zero, the request's address) once the access
is done. Responses and packets with op 00 are forwarded unchanged. Forwarded
packets leave two ``ring_clk`` cycles after they arrive. When the ring master
keeps the one-request rule, the reply head leaves at most 8 ``ring_clk``
cycles after the request's last word at the rated clocks, and at most 10 with
both clocks at 10 ns.

The access crosses to the ``clk`` domain by a four-phase handshake. A response
carries an error, and the access is not made, when the core is in reset at
the request or enters reset before the access is made, and when the address
is not mapped. A core reset that comes after the access was made but before
its acknowledge reaches the ring side can also turn the reply into an error;
the register is reset in that case anyway. A request whose last word arrives
from 4 ``ring_clk`` cycles after ``rst_n`` falls until ``rst_n`` rises is
answered with an error. Within 4 ``ring_clk`` cycles after either edge either
reply can come, and a read that succeeds there returns the value from before
or after the reset. After a core reset the ring node takes a new request only
once the handshake has returned to idle.

Write and error responses carry data 0. A write to ID is ignored. Addresses
0x0A to 0x0F and 0x14 to 0xFF are not mapped. A request whose first word
arrives in the first cycle in which ``ring_rst_n`` is sampled high, or later,
is served; a packet whose first word arrives earlier is dropped whole.

While a request is served, another request for this node is dropped without a
reply, and its access is not made, if its first word arrives two or more cycles
before the last word of the first request's reply leaves. One that arrives
later is served. Only a ring master that breaks the one-request rule can send
such a request.

Registers
---------

All registers are in the ``clk`` domain and reset by ``rst_n``. Data is 16
bits; unused bits read 0.

======== ============== ====== ========== ==========================================
address  name           access reset      function
======== ============== ====== ========== ==========================================
0x00     ID             R      0xBC71     block identifier
0x01     CONTROL        RW     0x0000     bit 0 apr_enable
0x02     SCALE          RW     0x0009     bits 3:0 branch-input scale (shadow)
0x03     COMMIT         W      (none)     any write copies SCALE and TAP_* to the
                                          active set; reads 0
0x04     TAP_X0         RW     0x0028     bits 7:0 tap h0 of X (shadow)
0x05     TAP_XI         RW     0x0000     bits 7:0 tap hI of X (shadow)
0x06     TAP_XQ         RW     0x0000     bits 7:0 tap hQ of X (shadow)
0x07     TAP_Y0         RW     0x0028     bits 7:0 tap h0 of Y (shadow)
0x08     TAP_YI         RW     0x0000     bits 7:0 tap hI of Y (shadow)
0x09     TAP_YQ         RW     0x0000     bits 7:0 tap hQ of Y (shadow)
0x10     STATUS         R/W1C  0x0000     bit 0 over_rate, bit 1 span_dropped
                                          (sticky); bit 8 + g (R) feeder lane g
                                          = 2e + l busy, from F + 4 to F + 707
                                          of each span of that lane
0x11     APR_MISSING    R/W    0x0000     due words not valid, saturating; any
                                          write clears
0x12     APR_UNEXPECTED R/W    0x0000     valid words not due, saturating; any
                                          write clears
0x13     DROPPED        R/W    0x0000     dropped spans and skipped sub-blocks,
                                          saturating; any write clears
======== ============== ====== ========== ==========================================

The active set is what the feeder uses. A core reset sets it to the reset
values of SCALE and TAP_*, with no COMMIT needed. The launch in cycle F uses
the active set as it stands in cycle F - 11, so it takes a COMMIT whose access
is made in cycle F - 12 or earlier, and a COMMIT made from F - 11 to F reaches
only the slot's next launch. At the rated clocks every launch after the
COMMIT's reply head has left takes the new set. No span ever runs on a mixed
set. Each status bit and counter takes its event at most 3 cycles after it
(the pin cycle of a flagged sample word or of a missing or unexpected a-priori
word, or the F of a dropped span or skipped sub-block). A read returns the
value in the cycle of its access, which lies between the arrival of the
request's last word and the departure of its reply head. A register write and
a counter increment in the same cycle: the write wins.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - rst_n
     - every ``clk`` register: configuration, status, counters, the feeder, the
       engines, the stream pipelines and the core side of the ring handshake
     - 64 ``clk`` cycles and 5 ``ring_clk`` cycles
   * - ring_rst_n
     - the ring node and its side of the handshake
     - 5 ``ring_clk`` cycles

The top's logic sees each reset assert and release synchronously to its own
clock, two cycles after the pin, and the feeder and engines see the core reset
two cycles later (Samples gives the first word accepted). While the core is in
reset no sample or a-priori word is accepted, ``apr_due`` and ``ext_valid``
are low, and ring requests are answered with an error. The first sample word
accepted after the reset is word 0 of sub-block 0, which has no pre-run.
Configuration, including the active set, returns to its reset values.

A ring reset alone drops the packet in flight and leaves every ``clk``
register, and the streams, as they are. A core reset alone leaves the ring
node running: a request in flight gets an error response.

Outcomes where requests meet
----------------------------

* Two span reads of one frame-buffer bank never meet (opposite parity); a
  write meeting a read waits in the queue.
* A register write and a status event in the same cycle: the write wins.
* An a-priori word and a due cycle of another slot cannot meet: due cycles are
  unique.
* A commit and a launch: the launch in cycle F takes a COMMIT whose access is
  made in cycle F - 12 or earlier.
* A ring packet and a reply of this node meet only when the ring master breaks
  the one-request rule. Forwarded packets keep their two-cycle latency and the
  reply gives way. Once the access is done, the reply head leaves in the first
  cycle for which ``ring_out`` was idle in the cycle before and ``ring_in`` two
  cycles before. The reply data leaves in the first later cycle that no
  forwarded word takes. A forwarded packet that arrives in the cycle before the
  reply head leaves therefore goes out between the reply's two words, and
  ``ring_out`` carries four valid words in a row: reply head, the forwarded
  packet, reply data.
