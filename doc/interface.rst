=====================================
Cassowary-AGG Interface Specification
=====================================

1 Overview
==========

Cassowary-AGG (module ``cassowary_agg``) is seen at four link inputs, two CSI-2 output ports, a
register ring and its clock, reset and test pins. A link decoder sends CSI-2 packets to the block as
a 32-bit valid/ready stream and receives page credits back. Each output port sends the packets that
its remap table enables as a 64-bit stream spread over 1, 2 or 4 lanes of 16 bits. The ring carries
16-bit register frames on its own clock.

In this document a cycle is a ``clk_core`` cycle unless a ring cycle is named, and all counts of
bits, bytes, beats, words and pages start at 0.

1.1 Parameters
--------------

The block has two parameters, ``PAGES`` (64, and any power of two from 64 to 256 is accepted) and
``NODE_ID`` (3'd1, the ring node address). Table 1 gives the sizes derived from ``PAGES``. The buffer
size, the largest packet and the link quota in bytes are the same at any ``PAGES``.

.. table:: Table 1. Sizes derived from PAGES

   ==================  ======================  =============
   Name                Definition              At PAGES = 64
   ==================  ======================  =============
   ``PAGE_BITS``       log2(``PAGES``)         6
   ``PAGE_BYTES``      32768 / ``PAGES``       512
   ``PAGE_WORDS``      ``PAGE_BYTES`` / 8      64
   ``ROWS_PER_PAGE``   ``PAGE_WORDS`` / 8      8
   ``PAGE_BEATS``      ``PAGE_BYTES`` / 4      128
   ``QUOTA``           ``PAGES`` / 4           16
   ==================  ======================  =============

2 Ports
=======

The module header lists the ports in this order: clocks and resets, the groups of link 0 to link 3,
port A, port B, the ring, and scan and test. Table 2 gives the ports. A budget is the external delay
in mode ``func``, relative to the mean clock arrival at the block's registers. Inputs are driven by
an sg13g2_buf_4, and each output drives 20 fF.

.. table:: Table 2. Ports (N = 0 to 3, X = a or b)

   ===================  =====  =====  ============  ===========================================
   Port                 Dir    Width  Clock         Budget
   ===================  =====  =====  ============  ===========================================
   ``clk_core``         in     1                    115 MHz (8.695 ns)
   ``clk_ring``         in     1                    25 MHz (40 ns), asynchronous to ``clk_core``
   ``rst_core_n``       in     1      none          asynchronous assert, active low
   ``rst_ring_n``       in     1      none          asynchronous assert, active low
   ``linkN_valid``      in     1      ``clk_core``  input 3.9 ns
   ``linkN_data``       in     32     ``clk_core``  input 3.9 ns
   ``linkN_last``       in     1      ``clk_core``  input 3.9 ns
   ``linkN_ready``      out    1      ``clk_core``  output 3.5 ns
   ``linkN_credit``     out    1      ``clk_core``  output 3.5 ns
   ``port_X_valid``     out    1      ``clk_core``  output 4.3 ns
   ``port_X_data``      out    64     ``clk_core``  output 4.3 ns
   ``port_X_strobe``    out    8      ``clk_core``  output 4.3 ns
   ``port_X_start``     out    1      ``clk_core``  output 4.3 ns
   ``port_X_end``       out    1      ``clk_core``  output 4.3 ns
   ``port_X_ready``     in     1      ``clk_core``  input 3.9 ns
   ``ring_in_valid``    in     1      ``clk_ring``  input 16 ns
   ``ring_in_data``     in     16     ``clk_ring``  input 16 ns
   ``ring_in_ready``    out    1      ``clk_ring``  output 16 ns
   ``ring_out_valid``   out    1      ``clk_ring``  output 16 ns
   ``ring_out_data``    out    16     ``clk_ring``  output 16 ns
   ``ring_out_ready``   in     1      ``clk_ring``  input 16 ns
   ``ring_irq``         out    1      ``clk_ring``  output 16 ns, level
   ``scan_en``          in     1      none          0 in mode ``func``, 1 in mode ``shift``
   ``test_mode``        in     1      none          0 in mode ``func``, 1 in mode ``shift``
   ``scan_in``          in     8      shift         input 16 ns in mode ``shift``
   ``scan_out``         out    8      shift         output 16 ns in mode ``shift``
   ===================  =====  =====  ============  ===========================================

Each output is driven by a flip-flop with at most a few gates after it, and each input is captured
by a flip-flop with at most a few gates before it. No combinational path runs from an input port to an
output port. The ready inputs (``port_X_ready``, ``ring_out_ready``) enable only the output register
at the pin and are otherwise taken through registered skid buffers. In the RTL ``scan_in`` is not read
and ``scan_out`` is tied to 0. The layout flow connects both to the scan chains.

3 Handshake
===========

The links, the output ports and both ring directions use one valid/ready handshake. A transfer takes
place at a rising clock edge where valid and ready are both high. Once valid is high, it stays high
with the data unchanged until the transfer. Ready may rise and fall at any time, and may be high while
valid is low. The block follows these rules on its outputs, with two exceptions: a port flush
(section 6.5) and a reset (section 9). The sources that drive the block must follow them on its inputs.

While the logic behind a port is in reset, that port accepts no transfer and offers none. When valid
is low, the data and side signals of that interface carry no meaning.

4 Link input
============

4.1 Packets on a link
---------------------

A link carries CSI-2 packets, 32 bits a beat. Beat 0 of a packet is its header, laid out as
in Table 3.

.. table:: Table 3. Header beat

   ================  ===========================================================
   Bits of data      Field
   ================  ===========================================================
   [7:0]             data identifier DI, with DI[7:6] = VC and DI[5:0] = DT
   [15:8]            WC[7:0]
   [23:16]           WC[15:8]
   [29:24]           ECC[5:0] (P5 to P0)
   [31:30]           ECC[7:6], sent as 0 by the block and ignored on input
   ================  ===========================================================

A packet with DT 0x00 to 0x0F is a short packet. It has exactly one beat, and its 16-bit field is data
(a frame or line number), not a length. A packet with DT 0x10 to 0x3F is a long packet. Its beats 1
onwards carry WC payload bytes and then the 2-byte footer, in stream order within each beat
(``data[7:0]`` is the first of its four bytes). The expected beat count is

   E = 1 + ceil((WC + 2) / 4) for a long packet, and E = 1 for a short packet.

Bytes after the footer in the last beat are padding, which may hold any value and is never sent.
``linkN_last`` marks the last beat of a packet. A packet has the right length when ``linkN_last``
comes with beat E - 1. The largest packet is 8,192 bytes with header and footer, so E is at most
2,048 and WC at most 8,186. The footer is passed on unchanged and is not checked.

For example, a 3,840-byte line of YUV422 8-bit data on VC 0 has the header beat 0x140F001E (DI 0x1E,
WC 0x0F00, ECC 0x14) and E = 962 beats. Its last beat holds the two footer bytes and two bytes of
padding.

4.2 Header ECC
--------------

The ECC protects D[23:0] = {WC[15:0], DI[7:0]}, with D0 = DI[0] and D23 = WC[15], as in the MIPI
CSI-2 specification, section "Packet Header Error Correction Code". The six parity bits are::

   P0 = D0^D1^D2^D4^D5^D7^D10^D11^D13^D16^D20^D21^D22^D23
   P1 = D0^D1^D3^D4^D6^D8^D10^D12^D14^D17^D20^D21^D22^D23
   P2 = D0^D2^D3^D5^D6^D9^D11^D12^D15^D18^D20^D21^D22
   P3 = D1^D2^D3^D7^D8^D9^D13^D14^D15^D19^D20^D21^D23
   P4 = D4^D5^D6^D7^D8^D9^D16^D17^D18^D19^D20^D22^D23
   P5 = D10^D11^D12^D13^D14^D15^D16^D17^D18^D19^D21^D22^D23

The syndrome S is the received ECC[5:0] XOR the parity computed over the received D[23:0]. Table 4
gives the syndrome of an error in each data bit, which is the set of parity bits that the bit feeds.

.. table:: Table 4. Syndrome of a single data-bit error

   ====  ====  ====  ====  ====  ====  ====  ====
   Bit   S     Bit   S     Bit   S     Bit   S
   ====  ====  ====  ====  ====  ====  ====  ====
   D0    0x07  D6    0x16  D12   0x26  D18   0x34
   D1    0x0B  D7    0x19  D13   0x29  D19   0x38
   D2    0x0D  D8    0x1A  D14   0x2A  D20   0x1F
   D3    0x0E  D9    0x1C  D15   0x2C  D21   0x2F
   D4    0x13  D10   0x23  D16   0x31  D22   0x37
   D5    0x15  D11   0x25  D17   0x32  D23   0x3B
   ====  ====  ====  ====  ====  ====  ====  ====

The block acts on the syndrome as follows:

* S = 0: the header is good.
* S equal to an entry of Table 4: that data bit is inverted and the header is counted as corrected.
* S with exactly one bit set: the error is in the ECC byte, the header is good and it is counted as
  corrected.
* any other S: the header is uncorrectable.

Two-bit errors whose syndrome happens to match Table 4 or a single bit are miscorrected, as with any
code of this distance. Tests of uncorrectable headers use errors whose syndrome is neither (for
example D0 and D1 together, S = 0x0C). As an example of a correction, the header 0x2900052A (DI 0x2A,
WC 5) received with D3 inverted reads 0x29000522, gives S = 0x0E, and is corrected back to DI 0x2A.

4.3 Packet outcomes
-------------------

At its header beat, each packet is looked up in the remap tables of both ports under its link and its
(corrected) VC. The forward enables of the two entries give the number of readers, 0, 1 or 2. Each
packet then has one of the outcomes in Table 5, checked in the order of the table. A packet
dropped at its header is not checked for length.

.. table:: Table 5. Packet outcomes at a link

   +--------------------+----------------------------+------------------------------------------+--------------------------+
   | Outcome            | Condition                  | Handling                                 | Counted                  |
   +====================+============================+==========================================+==========================+
   | Dropped at the     | the header is              | Nothing is written and no descriptor is  | LINK_L_HEADER_ERRORS,    |
   | header,            | uncorrectable (section     | sent. The whole charge is returned at    | LINK_L_DISCARDS, IRQ bit |
   | uncorrectable      | 4.2)                       | the last beat.                           | N                        |
   +--------------------+----------------------------+------------------------------------------+--------------------------+
   | Dropped at the     | E is above 2,048           | As above.                                | LINK_L_DISCARDS, IRQ bit |
   | header, oversize   |                            |                                          | 8 + N                    |
   +--------------------+----------------------------+------------------------------------------+--------------------------+
   | Dropped at the     | the entries of both ports  | As above.                                | LINK_L_DISCARDS, IRQ bit |
   | header, no port    | are disabled               |                                          | 8 + N                    |
   +--------------------+----------------------------+------------------------------------------+--------------------------+
   | Discarded after    | linkN_last comes before    | The beats received, up to beat E - 1,    | LINK_L_DISCARDS, IRQ bit |
   | writing            | beat E - 1, or beat E      | are written and no descriptor is sent.   | 4 + N                    |
   |                    | arrives without it         | The written pages are freed without      |                          |
   |                    |                            | credit, and the whole charge is returned |                          |
   |                    |                            | at the last beat.                        |                          |
   +--------------------+----------------------------+------------------------------------------+--------------------------+
   | Stored             | all other packets          | The packet is written whole and one      | LINK_L_PACKETS           |
   |                    |                            | descriptor goes to each enabled port.    |                          |
   |                    |                            | Each page returns one credit when it is  |                          |
   |                    |                            | freed.                                   |                          |
   +--------------------+----------------------------+------------------------------------------+--------------------------+

A stored packet is written once, whole (the header as corrected, ECC[5:0] included, the payload, the
footer and the padding), and each enabled port receives a descriptor for it after its last word has
been written. The corrected-header count applies to each packet whose header was corrected, whatever
its outcome. IRQ bit 8 + N is set only by drops at the header as oversize or with no port, and IRQ
bit 4 + N only by packets that were written.

4.4 Order
---------

At each port, the packets of one link leave in the order in which they arrived. Packets of different
links interleave only at packet boundaries. Each port chooses the next packet in round robin over the
links that have a packet queued for it, so a link with a queued packet waits for at most three packets
of other links, besides those that the port has already taken from its queues (up to five: four whose
reads have started and the next). The two ports run independently, and a packet sent on both may leave them at different
times.

5 Link credits
==============

5.1 Charge
----------

Credits are counted in pages. A packet is charged one page when each beat with index 0, 128, 256,
and so on (every ``PAGE_BEATS`` beats) is accepted, until the charge reaches ``QUOTA``. Its charge is
therefore min(ceil(beats / ``PAGE_BEATS``), ``QUOTA``), which is min(ceil(beats / 128), 16) at
``PAGES`` = 64. ``QUOTA`` x ``PAGE_BEATS`` is 2,048 at every ``PAGES``, so the charge reaches the quota
at the largest packet. The rule is the same for good and bad packets, and the decoder counts it
without knowing the outcome. A stored packet uses exactly as many pages as its charge. A 3,840-byte
line (962 beats) is charged 8 pages, at beats 0, 128 and so on up to 896, and a short packet is
charged one page.

5.2 Ready and the credit count
------------------------------

The block keeps a copy of the decoder's count, credit[N] = pulses sent on ``linkN_credit`` minus pages
charged, both counted from the end of the last core reset. ``linkN_ready`` comes from a register and is
low in a cycle in which any of the following holds:

* the core is in reset
* the beat that would be accepted needs a charge, and credit[N] is 0 with the pulses and charges up
  to the previous cycle
* the input FIFO of the ingress, which holds two beats, is full or would fill with a beat in this
  cycle, because the ingress has stopped taking beats

The ingress stops taking beats while it waits for a spare page at a beat that starts a page of a packet
being stored, for room in its 4-word write FIFO, or, at the last beat of a packet to be stored, until
the previous packet's descriptor has been taken. A missing spare page therefore lowers ``linkN_ready``
only once the input FIFO has filled.

Beats that are not written never wait inside the ingress. These are all beats of a packet dropped at
its header and the beats from E onwards of a packet that overruns its word count (Table 5). Once the
beats ahead of them have left the ingress, ``linkN_ready`` follows only the first two conditions while
they arrive. The one exception is the last beat of an overrunning packet, which may wait for the
previous packet's descriptor. A packet's charge stops at ``QUOTA``, so from its 2,048th beat on
``linkN_ready`` stays high until its last beat. In every
cycle, the pages charged up to and including that cycle never exceed the pulses sent up to and
including that cycle. A decoder may present a beat whatever its own count, because ``linkN_ready``
keeps this rule.

5.3 Returns
-----------

Every packet whose header beat was accepted returns its charge exactly once, as ``linkN_credit``
pulses of one cycle, one page a pulse and at most one pulse a cycle on each link:

* a stored packet returns one page when that page is freed, which is when the last port that reads it
  has finished reading it or has flushed it
* a packet dropped at its header or discarded after writing returns its whole charge when its last
  beat is accepted

Returns that fall due in one cycle are queued, and the pulses leave one a cycle. When the links and
ports are idle and no pulse is queued, credit[N] equals ``QUOTA`` on each link.

5.4 Runaway packets
-------------------

A packet that passes its expected beat count without ``linkN_last`` is discarded as a length error.
Its beats from E onwards are not written, its charge stops at ``QUOTA``, and its whole charge is
returned at its last beat. If the end of a packet is missed, the packets that follow are taken as part
of it until the next ``linkN_last``, and they are lost with it. A missed end therefore never hangs the
link. A header whose WC gives E above 2,048 is dropped at the header in the same way (Table 5).

5.5 After a core reset
----------------------

A core reset clears credit[N]. The block then sends the whole quota on each link, ``QUOTA`` pulses on
consecutive cycles. The first pulse is high in the cycle after the 16th ``clk_core`` edge that follows
the release of the block's internal reset. That reset is released at the second edge after
``rst_core_n`` rises, or the third when the rise comes within the recovery and removal window of the
synchronizer's first flip-flop, so the first pulse follows
the 18th or 19th edge after the rise. The decoder shares ``rst_core_n``, clears its own count on it,
and must be out of reset and counting pulses by the time the first one comes. A packet in flight at
the reset is lost and returns nothing.

6 Output ports
==============

6.1 Output stream
-----------------

A port sends each packet as a CSI-2 byte stream. The header is regenerated: byte 0 is DI_out, bytes 1
and 2 are WC as received (low byte first), and byte 3 is the ECC of section 4.2 computed over DI_out
and WC, with ECC[7:6] = 0. A long packet continues with its stored bytes 4 to 4 + WC + 1 (payload and
footer), so it has 4 + WC + 2 bytes in all. A short packet is its header alone, 4 bytes, with its
16-bit field unchanged.

DI_out is {vc_out, dt_out} from the port's remap entry for the packet's link and VC, as read at the
packet's header (section 8.3). dt_out is dt_new when the entry's substitution is enabled, DT equals
dt_match, and DT and dt_new are of the same class (both short or both long). When the substitution
matches but the classes differ, the original DT is kept, and the port's remap error counter and IRQ
bit count the packet. Otherwise dt_out is DT.

6.2 Lanes
---------

``PORT_X_CTRL.lanes`` sets L, the number of lanes: 1, 2 or 4. Lane n uses ``data[16n+15:16n]`` and
``strobe[2n+1:2n]``, where ``strobe[2n]`` marks the low byte valid and ``strobe[2n+1]`` the high byte.
A beat carries the 2L stream bytes k to k + 2L - 1. Stream byte k + j goes to lane j mod L, in its low
byte when j < L and in its high byte otherwise. Lanes above L, and bytes past the end of the packet,
carry data 0 with strobe 0. Table 6 gives the placement of the bytes b0 to b7 of one beat
(b_j = stream byte k + j).

.. table:: Table 6. Byte placement in a beat

   =====  ======  =======  ========  =========  =========  =========  =========  =========  ======
   Lanes  [7:0]   [15:8]   [23:16]   [31:24]    [39:32]    [47:40]    [55:48]    [63:56]    Strobe
   =====  ======  =======  ========  =========  =========  =========  =========  =========  ======
   1      b0      b1       0         0          0          0          0          0          0x03
   2      b0      b2       b1        b3         0          0          0          0          0x0F
   4      b0      b4       b1        b5         b2         b6         b3         b7         0xFF
   =====  ======  =======  ========  =========  =========  =========  =========  =========  ======

The strobe column holds the value for a full beat. The lane count is taken at the first beat of each
packet, and a change of ``PORT_X_CTRL.lanes`` applies from the next packet on.

As an example, link 0 sends a long packet with DI 0x2A (VC 0, RAW8), WC 5, payload 0x11 0x22 0x33 0x44
0x55 and footer 0xC1 0xC2. Port A's entry for link 0, VC 0 is enabled with vc_out = 2 and no
substitution, so the port sends the header bytes 0xAA 0x05 0x00 0x30 and then the seven stored bytes.
Table 7 gives the beats at four and at two lanes.

.. table:: Table 7. Example beats

   =====  ====  ======================  ======  =====  ===
   Lanes  Beat  Data                    Strobe  Start  End
   =====  ====  ======================  ======  =====  ===
   4      0     0x44303300_220511AA     0xFF    1      0
   4      1     0x000000C2_00C10055     0x15    0      1
   2      0     0x00000000_300500AA     0x0F    1      0
   2      1     0x00000000_44223311     0x0F    0      0
   2      2     0x00000000_00C1C255     0x07    0      1
   =====  ====  ======================  ======  =====  ===

6.3 Framing
-----------

``port_X_start`` is high with the first beat of a packet and ``port_X_end`` with its last. A packet of
one beat has both.

6.4 Pacing
----------

Each port has a 16-bit accumulator that adds ``PORT_X_PACE`` every cycle. Each carry out of the
accumulator makes a slot, and at most one unused slot is held. The port takes a new beat into its
output register, or into the one-beat skid buffer behind it while ``port_X_ready`` is low, only when
it holds a slot, and taking the beat uses the slot. The lane rate is therefore
16 bits x 115 MHz x ``PORT_X_PACE`` / 65536 on each lane, and the reset value 53,426 (0xD0B2) gives
1.5 Gb/s.

In the 135 MHz speed grade (Cassowary-AGG Specification, section 12) the lane rate is
16 bits x 135 MHz x ``PORT_X_PACE`` / 65536. The reset value then gives 1.76 Gb/s, and lanes of
1.5 Gb/s need 45,511 (0xB1C7).

In any n consecutive cycles in which ``port_X_ready`` is high, and was high in the two cycles before,
a port transfers at most n x ``PORT_X_PACE`` / 65536 + 2 beats. After ``port_X_ready`` has been low,
the beat at the pins, the beat in the skid buffer and the beat of the held slot can leave in
consecutive cycles, and the bound is then n x ``PORT_X_PACE`` / 65536 + 4 beats. Inside a packet, from
its 16th beat, with ``port_X_ready`` high and ``PORT_X_PACE`` at most 0xD0B2, a port transfers at least
n x ``PORT_X_PACE`` / 65536 - 4 beats in any n cycles, whatever the other port does. A value of 0 stops
the port once these beats have left. A write to ``PORT_X_PACE`` applies from the next cycle, and the
accumulator keeps its value.

6.5 Flush
---------

While ``PORT_X_CTRL.flush`` is 1, the port sends nothing and frees the pages of its packets:

* ``port_X_valid`` is low from the first ``clk_core`` edge after the flush bit is set, even in the middle
  of a packet and even if the beat presented was not taken, and it is low before the response frame of
  that register write starts
* the packet in progress is abandoned with the words already read for the packets behind it, and the
  pages that this port had not yet released are released
* each descriptor queued for the port, and each one that arrives while the bit is 1, is taken and its
  pages released without reading

The other port is not affected. A page shared with it is freed when that port has read it, and credits
follow as in section 5.3. The abandoned packet never gets its ``port_X_end``, and its receiver must be
reset. Flushed and abandoned packets are not counted in ``PORT_X_PACKETS``.

When the bit is written back to 0, a release that has begun is finished, and every descriptor that
the port had queued before the cycle in which the bit cleared is still flushed. A flush of any length
therefore empties the port's queue as it stood when the flush ended. The port then sends the packets
queued from that cycle on, each from its first beat.

7 Register ring
===============

7.1 Frames
----------

The ring carries 16-bit words on ``clk_ring`` with the handshake of section 3 in both directions. A
frame is two words, a header and then a data word. Table 8 gives the header.

.. table:: Table 8. Ring frame header

   ========  ==========  ================================================================
   Bits      Field       Meaning
   ========  ==========  ================================================================
   [15]      response    0 for a request, 1 for a response
   [14]      write       1 for a write, 0 for a read
   [13]      error       1 in a response when the access failed, ignored in a request
   [12:10]   node        ring node address
   [9:0]     address     register word address
   ========  ==========  ================================================================

The words of a frame may be separated by idle cycles, on ``ring_in`` and on ``ring_out``.

7.2 Node
--------

A request (response = 0) whose node field equals ``NODE_ID`` is for this node. The node takes it off
the ring, executes it on the register file and sends a response frame. The response header has
response = 1, the request's write, node and address fields, and the error bit of section 7.4. Its data
word is the read data for a read, the request's data word for a write, and 0 when error = 1. The data
word of a read request is ignored. All other frames, responses included, are forwarded unchanged and
whole.

Frames leave ``ring_out`` in the order in which they were taken on ``ring_in``, and each response takes
the place of its request. With ``ring_out_ready`` high, the header of a response is presented within 16
ring cycles after the data word of its request was taken.

``ring_in_ready`` is low:

* while the ring is in reset, and until the third ring edge after ``rst_ring_n`` rises (the fourth
  when the rise comes within the recovery and removal window of the synchronizer's first flip-flop),
  while the node's reset synchronizer releases it
* from the cycle after the data word of a request for this node is taken, for frames of every node,
  until the data word of its response has been transferred on ``ring_out``. It rises again in the
  cycle after that transfer.
* for every header, and for the data word of a frame that is forwarded, while the forward buffer,
  which holds one frame, is full

Once the node has taken the header of a request for itself, it takes the data word whenever it is
offered, so it always takes both words of such a request.

7.3 Register access
-------------------

The node passes a request for this node to the register file over a level handshake into
``clk_core``. The core is ready for requests once its reset has ended, two cycles have passed and it
has seen the node's request line low. It executes no request in the first 15 cycles after its reset
has ended: a request seen then makes the core not ready until the request line is low again, so the
request fails. The node sees the core's ready flag through a two-flop
synchronizer and checks it at two points. The first is the ring cycle after it takes the request's
data word, before it raises the request line, and there it sees the flag as the core held it at the
ring edge before that data word was taken. The second is every cycle while it waits for the core's
answer. The request fails with error = 1 when the node sees the core not ready at either point, unless
the core's answer has already arrived. This gives these outcomes:

* A request whose data word is taken two ring cycles (80 ns) or more after ``rst_core_n`` falls, and
  no later than the first ring edge after it rises, fails.
* A request that is waiting for the core when a core reset of any length asserts fails, unless the
  core answered it before the reset.
* A request whose header is taken three ring cycles (120 ns) or more after ``rst_core_n`` rises, with
  no core reset after that, is executed. ``ring_in_ready`` holds it back until the response of any
  request that was waiting across the reset has been sent.
* Any other request near a core reset either fails or is executed on the reset values. This includes
  a request whose header is taken in the three ring cycles after ``rst_core_n`` rises.

7.4 Errors
----------

A response has error = 1 when:

* the core was not ready (section 7.3), or
* the address is not mapped (section 8.1).

A failed read returns 0, and a failed write has no effect.

7.5 Interrupt
-------------

``ring_irq`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. It is a level,
taken into ``clk_ring`` through a synchronizer, so it follows the registers within three ring cycles.

8 Registers
===========

8.1 Map
-------

Registers are 16 bits wide at 10-bit word addresses. Table 9 gives the map with the values after a
core reset. In the table L is the link (0 to 3) and V the virtual channel (0 to 3). Two revisions of
the block exist. Release 1.0 reads ``ID`` as 0xCA5A, and the ECO 1 revisions read it as 0xCA5B, so
that software can tell the steppings apart. The map is otherwise the same in both.

.. table:: Table 9. Register map

   =================  ==========================  ===========  ==========  ==================================
   Address            Name                        Access       Reset       Content
   =================  ==========================  ===========  ==========  ==================================
   0x000              ``ID``                      RO           0xCA5A      block identifier (0xCA5B from ECO 1)
   0x001              ``IRQ_STATUS``              RW1C         0x0000      event bits (Table 10)
   0x002              ``IRQ_ENABLE``              RW           0x0000      enables of the same bits
   0x010              ``PORT_A_CTRL``             RW           0x0002      lanes and flush (Table 11)
   0x011              ``PORT_A_PACE``             RW           0xD0B2      pacing increment (section 6.4)
   0x012              ``PORT_A_PACKETS``          RO, WC       0x0000      packets sent
   0x013              ``PORT_A_REMAP_ERRORS``     RO, WC       0x0000      refused substitutions
   0x020              ``PORT_B_CTRL``             RW           0x0002      as port A
   0x021              ``PORT_B_PACE``             RW           0xD0B2      as port A
   0x022              ``PORT_B_PACKETS``          RO, WC       0x0000      as port A
   0x023              ``PORT_B_REMAP_ERRORS``     RO, WC       0x0000      as port A
   0x040 + 4L + V     ``REMAP_A[L][V]``           RW           2V + 1      port A remap entry (Table 12)
   0x050 + 4L + V     ``REMAP_B[L][V]``           RW           2V + 1      port B remap entry (Table 12)
   0x080 + 4L         ``LINK_L_PACKETS``          RO, WC       0x0000      packets stored and queued
   0x081 + 4L         ``LINK_L_CORRECTED``        RO, WC       0x0000      headers corrected
   0x082 + 4L         ``LINK_L_HEADER_ERRORS``    RO, WC       0x0000      uncorrectable headers
   0x083 + 4L         ``LINK_L_DISCARDS``         RO, WC       0x0000      packets dropped or discarded
   =================  ==========================  ===========  ==========  ==================================

The access types are:

* RO: a read returns the value, and a write is ignored without an error (this applies to ``ID``).
* RW: a read returns the value last written.
* RW1C: a write clears each bit written as 1 and leaves the others.
* RO, WC: a read returns the count, and a write of any value clears it to 0.

Addresses outside Table 9 are not mapped. Unused bits read as 0 and ignore writes. The reset value
of a remap entry (enabled, vc_out = V, no substitution) is 0x0001, 0x0003, 0x0005 and 0x0007 for VC 0
to 3. After reset, packets therefore go to both ports unchanged.

8.2 Interrupt and port control fields
-------------------------------------

Table 10 gives the bits of ``IRQ_STATUS``, which ``IRQ_ENABLE`` shares. A status bit is set by its
event and stays set until it is cleared. An event in the cycle of a write that clears its bit sets the
bit again.

.. table:: Table 10. IRQ_STATUS and IRQ_ENABLE

   ========  ===========================================================================
   Bits      Event
   ========  ===========================================================================
   [3:0]     link N: header uncorrectable (bit N)
   [7:4]     link N: length error (bit 4 + N)
   [11:8]    link N: dropped at the header as oversize or with no port enabled (bit 8 + N)
   [12]      port A: substitution refused
   [13]      port B: substitution refused
   [15:14]   unused, read as 0
   ========  ===========================================================================

Table 11 gives the fields of ``PORT_A_CTRL`` and ``PORT_B_CTRL``.

.. table:: Table 11. PORT_X_CTRL

   ========  ========  ================================================================
   Bits      Field     Meaning
   ========  ========  ================================================================
   [1:0]     lanes     0: 1 lane, 1: 2 lanes, 2 or 3: 4 lanes (section 6.2)
   [2]       flush     1 flushes the port (section 6.5)
   [15:3]    unused    read as 0
   ========  ========  ================================================================

8.3 Remap entries
-----------------

Each port has 16 remap entries, one for each link and VC, at index 4 x link + VC. Table 12 gives the
fields.

.. table:: Table 12. Remap entry

   ========  ============  ==============================================================
   Bits      Field         Meaning
   ========  ============  ==============================================================
   [0]       enable        1 sends packets of this link and VC on the port
   [2:1]     vc_out        output VC
   [3]       sub_enable    1 enables the data-type substitution
   [9:4]     dt_match      DT that is substituted
   [15:10]   dt_new        DT sent in its place
   ========  ============  ==============================================================

A packet's entries are read once, when its header is looked up (Table 15). Packets already stored or
being received keep the enables, vc_out and dt_out that they got there, and a table write applies to
the packets looked up after it.

8.4 Counters
------------

Counters are 16 bits wide. Each counts the events of Table 13, at most one a cycle, except
``PORT_X_REMAP_ERRORS``, which counts up to four a cycle, one for each link. A write to a counter
clears it and restarts it at the events of the same cycle, so a counter written in a cycle with one
event reads 1 afterwards, and no event is lost.

In release 1.0 a counter wraps from 0xFFFF to 0. From ECO 1 on, every counter saturates. It stays at
0xFFFF under further events, and ``PORT_X_REMAP_ERRORS`` ends at 0xFFFF in a cycle whose events
would take the sum past it. A write still clears a saturated counter and restarts it at the events of
its own cycle.

A counter or IRQ bit is updated when the ingress handles the beat that decides its event, which is
the header beat for corrections, uncorrectable headers, drops at the header and refused substitutions,
and the last beat for length errors. ``LINK_L_PACKETS`` counts once the packet's last write has been
granted, and ``PORT_X_PACKETS`` within two cycles of the transfer of the end beat. Every update comes
within 200 cycles of the beat that decides it at ``PAGES`` = 64, 260 cycles at 128 and 410 cycles at
256.

.. table:: Table 13. Counted events

   ==========================  ======================================================================
   Counter                     Counts
   ==========================  ======================================================================
   ``LINK_L_PACKETS``          packets stored and queued for at least one port
   ``LINK_L_CORRECTED``        headers corrected, whatever the packet's outcome
   ``LINK_L_HEADER_ERRORS``    headers found uncorrectable
   ``LINK_L_DISCARDS``         packets dropped at the header or discarded after writing, for any reason
   ``PORT_X_PACKETS``          packets whose end beat was transferred on the port
   ``PORT_X_REMAP_ERRORS``     refused substitutions (section 6.1), counted at the header for each
                               enabled port of a packet that is not dropped at its header
   ==========================  ======================================================================

9 Resets
========

Each reset asserts asynchronously and is released through a two-flop synchronizer in its own clock
domain, so the logic behind it leaves reset two to three cycles of that clock after the pin rises.
Table 14 gives what each reset does when it is asserted alone. When both are asserted the block
starts as after power-up.

.. table:: Table 14. Reset of one domain alone

   +--------------------+----------------------------------------------------+------------------------------------------------+
   | Item               | rst_core_n alone                                   | rst_ring_n alone                               |
   +====================+====================================================+================================================+
   | Links              | linkN_ready and linkN_credit are low. Packets      | Not affected.                                  |
   |                    | partly received are lost. After the release the    |                                                |
   |                    | quota is sent again (section 5.5).                 |                                                |
   +--------------------+----------------------------------------------------+------------------------------------------------+
   | Buffer and queues  | All pages are freed and all queues emptied.        | Not affected.                                  |
   |                    | Packets in the block are lost.                     |                                                |
   +--------------------+----------------------------------------------------+------------------------------------------------+
   | Output ports       | port_X_valid is low. A packet being sent is cut    | Not affected.                                  |
   |                    | without its end beat, and its receiver must        |                                                |
   |                    | discard it.                                        |                                                |
   +--------------------+----------------------------------------------------+------------------------------------------------+
   | Registers and      | All return to their reset values (Table 9).        | Not affected.                                  |
   | tables             |                                                    |                                                |
   +--------------------+----------------------------------------------------+------------------------------------------------+
   | Ring frames        | Forwarded as usual. Requests for this node are     | ring_in_ready and ring_out_valid are low.      |
   |                    | answered as section 7.3 states.                    | Frames held in the node are lost, and a frame  |
   |                    |                                                    | whose header was already sent is not           |
   |                    |                                                    | completed.                                     |
   +--------------------+----------------------------------------------------+------------------------------------------------+
   | Access in flight   | Ends with its normal response if the core answered | Lost without a response. A write may or may    |
   |                    | before the reset, and otherwise with error = 1.    | not have taken effect.                         |
   |                    | The registers hold their reset values in both      |                                                |
   |                    | cases.                                             |                                                |
   +--------------------+----------------------------------------------------+------------------------------------------------+
   | ring_irq           | Falls within three ring cycles, because IRQ_STATUS | Low in reset. Follows the registers again      |
   |                    | is cleared.                                        | within three ring cycles after the release.    |
   +--------------------+----------------------------------------------------+------------------------------------------------+
   | First access after | Fails or is executed on the reset values when its  | Held off by ring_in_ready until the node       |
   | the release        | header is taken in the first three ring cycles     | leaves reset, then executed.                   |
   |                    | after rst_core_n rises, and is executed from three |                                                |
   |                    | ring cycles (120 ns) on (section 7.3).             |                                                |
   +--------------------+----------------------------------------------------+------------------------------------------------+

With ``test_mode`` = 1 the synchronizers are bypassed, and each reset pin resets its domain directly.
This is used only in mode ``shift``.

10 Requests that meet
=====================

Table 15 gives the outcome wherever two requests can meet on one address or resource. Where the order
is free, the testbench must accept either result.

.. table:: Table 15. Outcomes of meeting requests

   +------------------------------------------+----------------------------------------------------------------------------+
   | Requests                                 | Outcome                                                                    |
   +==========================================+============================================================================+
   | Two releases of one page in one cycle    | The reader count falls by two, the page is freed once and one credit is    |
   | (both ports finish it together)          | returned.                                                                  |
   +------------------------------------------+----------------------------------------------------------------------------+
   | A grant and a release of one page in one | They never name one page, because a page that is being released is in use  |
   | cycle                                    | and so is not free. A page whose last release comes in cycle t is marked   |
   |                                          | free at the end of cycle t + 1, and its grant can reach an ingress from    |
   |                                          | cycle t + 4.                                                               |
   +------------------------------------------+----------------------------------------------------------------------------+
   | Releases of two pages of one link and a  | All are counted, and the pulses leave one a cycle.                         |
   | whole-charge return of its ingress in    |                                                                            |
   | one cycle                                |                                                                            |
   +------------------------------------------+----------------------------------------------------------------------------+
   | Page requests from several links in one  | At most one grant every two cycles, in round robin over the requesting     |
   | cycle                                    | links that are below their quota. The order between links is free. A link  |
   |                                          | below its quota always finds a free page.                                  |
   +------------------------------------------+----------------------------------------------------------------------------+
   | A discard and a release in one cycle     | Both pages are freed. The discarded page returns no credit, because its    |
   |                                          | packet's charge was returned at its last beat.                             |
   +------------------------------------------+----------------------------------------------------------------------------+
   | Discards of several links                | Handled one at a time, one page a cycle. The order is free.                |
   +------------------------------------------+----------------------------------------------------------------------------+
   | A read and a write on one bank in one    | The read takes the bank and the write waits. A write that has waited 4     |
   | cycle                                    | cycles takes the bank next. A read and a write never name one word,        |
   |                                          | because a packet is read only after the grant of its last write.           |
   +------------------------------------------+----------------------------------------------------------------------------+
   | Two reads on one bank in one cycle       | The port that lost the last such conflict, on any bank, takes the bank,    |
   |                                          | and the other port takes it in the next cycle unless a write has waited 4  |
   |                                          | cycles.                                                                    |
   +------------------------------------------+----------------------------------------------------------------------------+
   | Writes on one bank or one bank pair in   | One write a cycle on each pair (banks 0 and 1, 2 and 3, 4 and 5, 6 and 7), |
   | one cycle                                | in round robin over the writers.                                           |
   +------------------------------------------+----------------------------------------------------------------------------+
   | Four descriptor enqueues at one port in  | Written one a cycle in round robin over the links, and none is lost. The   |
   | one cycle                                | order within a link is kept, and the order between links is free.          |
   +------------------------------------------+----------------------------------------------------------------------------+
   | A table write while packets of that      | Each packet keeps the enables, vc_out and dt_out of the entries as they    |
   | entry are stored or being received       | stood when its header was looked up. The lookup comes two or more cycles   |
   |                                          | after the header beat is accepted and before the link accepts the third    |
   |                                          | beat after the header, later only while the ingress holds the last beat of |
   |                                          | an earlier packet that waits for a spare page, write room or its           |
   |                                          | descriptor to be taken. A header accepted after the write's response frame |
   |                                          | has started uses the new entry. A header accepted between the request and  |
   |                                          | the response uses the old or the new entry, whole.                         |
   +------------------------------------------+----------------------------------------------------------------------------+
   | A write to a counter in the cycle in     | The counter restarts at the events of that cycle. After one event it reads |
   | which it counts                          | 1, and no event is lost.                                                   |
   +------------------------------------------+----------------------------------------------------------------------------+
   | An IRQ_STATUS bit set by its event and   | The event sets the bit again, and it stays 1.                              |
   | cleared by a write in one cycle          |                                                                            |
   +------------------------------------------+----------------------------------------------------------------------------+
   | A write of PORT_X_CTRL.lanes during a    | The packet finishes in the old lane mode. The new one applies from the     |
   | packet                                   | next packet.                                                               |
   +------------------------------------------+----------------------------------------------------------------------------+
   | A flush while a packet is mid-way        | port_X_valid falls at the first clk_core edge after the bit is set, before |
   |                                          | the write's response starts. The packet is abandoned, its pages and those  |
   |                                          | of all queued packets of the port are released, and the other port keeps   |
   |                                          | running (section 6.5).                                                     |
   +------------------------------------------+----------------------------------------------------------------------------+
   | A flush cleared while a descriptor is    | That release is finished. Every descriptor queued at the port before the   |
   | being released or queued                 | cycle in which the bit clears is flushed too, however short the flush was. |
   |                                          | Descriptors queued from that cycle on are sent whole, and so are all       |
   |                                          | packets whose header beat is accepted after the clear's response.          |
   +------------------------------------------+----------------------------------------------------------------------------+
   | A register access during a core reset    | error = 1 with no effect when its data word is taken two ring cycles or    |
   |                                          | more after rst_core_n falls and no later than the first ring edge after it |
   |                                          | rises. Otherwise it fails or is executed on the reset values (section      |
   |                                          | 7.3).                                                                      |
   +------------------------------------------+----------------------------------------------------------------------------+
   | A register access whose header is taken  | It fails or is executed on the reset values. From three ring cycles on it  |
   | in the first three ring cycles after a   | is executed.                                                               |
   | core reset                               |                                                                            |
   +------------------------------------------+----------------------------------------------------------------------------+
   | A core reset of any length during a      | The core stays not ready until it has seen the request low, and a request  |
   | register access                          | that it sees in the first 15 cycles after its reset makes it not ready     |
   |                                          | again, so the node always sees the reset. The access ends with error = 1   |
   |                                          | and no effect unless the core answered it before the reset.                |
   +------------------------------------------+----------------------------------------------------------------------------+
   | A ring reset during a register access    | The access is lost without a response, and a write may or may not take     |
   |                                          | effect. The next access is executed.                                       |
   +------------------------------------------+----------------------------------------------------------------------------+
   | A register access in the first ring      | ring_in_ready holds it until the node leaves reset, and it is then         |
   | cycle after a ring reset                 | executed.                                                                  |
   +------------------------------------------+----------------------------------------------------------------------------+
   | A response and a forwarded frame waiting | Frames leave ring_out in the order in which they were taken on ring_in,    |
   | at one frame boundary                    | and each response takes the place of its request.                          |
   +------------------------------------------+----------------------------------------------------------------------------+
   | A request for this node while the        | ring_in_ready is low until that response has been sent.                    |
   | previous response is still waiting       |                                                                            |
   +------------------------------------------+----------------------------------------------------------------------------+
   | A frame for another node while a request | ring_in_ready is low for it too, and the frame is taken after the response |
   | for this node is being executed          | has been sent.                                                             |
   +------------------------------------------+----------------------------------------------------------------------------+
   | A credit pulse and a charge on one link  | Both count, and credit[N] is unchanged.                                    |
   | in one cycle                             |                                                                            |
   +------------------------------------------+----------------------------------------------------------------------------+
