===========================
Cassowary-AGG Specification
===========================

1 Design
========

Cassowary-AGG is the stream replicator and aggregator of the zonal camera deserializer, and the only
aggregator on the chip. It takes CSI-2 packets from four link decoders and sends them on two CSI-2
output ports, one towards each SoC. Each packet is written once into a shared paged buffer, and each
port whose remap table enabled the packet when its header arrived reads it once and sends it with the
virtual channel and data type that the table gives. A register ring node on its own clock reaches the
tables, the port settings and the counters.

The block is implemented flat, as one level, in IHP SG13G2 for 115 MHz at the slow corner (1.08 V,
125 C). No partition boundary is used, because one would cut the crossbar paths that set the
timing. One netlist is built in two revisions, the base outline and the strip outline, which gives up a
strip at the north edge (section 8.5). Table 1 gives the main figures.

.. table:: Table 1. Main figures

   ====================  ============================================================================
   Item                  Value
   ====================  ============================================================================
   Core clock            ``clk_core``, 115 MHz (8.695 ns), from the link PHY macro
   Ring clock            ``clk_ring``, 25 MHz (40 ns), asynchronous to ``clk_core``
   Link inputs           four, 32 bits a beat, valid/ready with page credits
   Output ports          two, 64 bits a beat over 1, 2 or 4 lanes of 16 bits, up to 1.5 Gb/s a lane
   Packet buffer         32 KiB in eight 512 x 64 single-port banks, 64 pages of 512 bytes
   Link quota            16 pages (8,192 bytes) per link
   Largest packet        8,192 bytes with header and footer
   Sustained rate        four links at one 64-bit word per five cycles each, every packet on both ports
                         at four 1.5 Gb/s lanes
   Size                  37,999 logic cells after synthesis at the slow corner, and ten SRAM macros
   Core                  2,213.28 x 1,391.04 um (base), 2,213.28 x 1,292.76 um (strip)
   ====================  ============================================================================

The names in Table 2 are shared by the RTL, the constraints, the flow, the sign-off configuration and
the documents.

.. table:: Table 2. Names

   ==========================  ==============================================================
   Item                        Name
   ==========================  ==============================================================
   Top module                  ``cassowary_agg``
   Revisions                   ``cassowary_agg-base``, ``cassowary_agg-strip``
   Clocks                      ``clk_core`` (8.695 ns), ``clk_ring`` (40 ns)
   Resets, active low          ``rst_core_n``, ``rst_ring_n``
   Modes                       ``func``, ``shift``
   Parameters                  ``PAGES`` = 64 (64 to 256 accepted), ``NODE_ID`` = 1
   Port prefixes               ``link0_`` to ``link3_``, ``port_a_``, ``port_b_``, ``ring_``,
                               ``scan_``, ``test_mode``
   ==========================  ==============================================================

The ports, the protocols, the register map, and the outcome of each reset and of requests that meet
are specified in the Cassowary-AGG Interface Specification, which this document does not repeat.

The RTL of release 1.0 is commit bcc6267, fixed after the first full layout and sign-off runs of the
base revision. From then on an RTL change needs a reason from a report, a review or a failing test.
The RTL in ``rtl/`` is release 1.0's with two such changes, the bank arbiter's read turn (section 4.3)
and the register file's settling count (section 5.2), and every revision is laid out from it.

2 Units
=======

Each link has an ingress unit that checks the packet header, looks the packet up in the remap tables
of both ports, and packs two beats into each 64-bit word. It takes pages from the buffer manager and
writes the words through the bank arbiter into the eight banks. After the last write of a good packet
it sends a descriptor to the scheduler of each enabled port. Each output scheduler takes descriptors
in round robin over the links, reads the packet's words through the bank arbiter, regenerates the
header and spreads the bytes over the port's lanes. It releases each page as it finishes with it, and
the buffer manager frees a page when its last reader has released it and returns one credit to the
link that wrote it. The register file holds the settings and counters on ``clk_core``, and the ring
node on ``clk_ring`` reaches it through a level handshake. Table 3 lists the units and their instance
names.

.. table:: Table 3. Units

   +--------------------+--------------------------------+------------------------------------------------------------+
   | Unit               | Instances                      | Contents                                                   |
   +====================+================================+============================================================+
   | link_ingress       | u_ingress_0 to u_ingress_3     | two-beat input FIFO, header ECC correction, short and long |
   |                    |                                | packet parse, lookup in both remap tables, 64-bit packing, |
   |                    |                                | 4-word write FIFO, one spare page, page chaining,          |
   |                    |                                | descriptor build, charge and credit count                  |
   +--------------------+--------------------------------+------------------------------------------------------------+
   | buffer_manager     | u_buffer_manager               | free-page bitmap and allocator, page link table, reader    |
   |                    |                                | counts, two release ports, discard walker, held counts,    |
   |                    |                                | credit return counters                                     |
   +--------------------+--------------------------------+------------------------------------------------------------+
   | bank_arbiter       | u_bank_arbiter                 | grant of each bank among four writers and two readers, 4 x |
   |                    |                                | 8 write crossbar, 8 x 2 read crossbar, bank read data      |
   |                    |                                | registers                                                  |
   +--------------------+--------------------------------+------------------------------------------------------------+
   | sram_512x64        | u_bank_0 to u_bank_7, macro    | packet buffer bank, RM_IHPSG13_1P_512x64_c2_bm_bist        |
   |                    | u_bank_K.u_macro               |                                                            |
   +--------------------+--------------------------------+------------------------------------------------------------+
   | output_scheduler   | u_scheduler_a, u_scheduler_b   | remap table, enqueue arbiter, descriptor queue, round      |
   |                    |                                | robin over links, read requester with an 8-word prefetch   |
   |                    |                                | FIFO, headers of up to four packets, header regeneration,  |
   |                    |                                | lane distribution, pacer, flush                            |
   +--------------------+--------------------------------+------------------------------------------------------------+
   | sram_256x32_2p     | u_scheduler_a.u_queue,         | descriptor queue, RM_IHPSG13_2P_256x32_c2_bm_bist, four    |
   |                    | u_scheduler_b.u_queue, macro   | 64-entry queues by link                                    |
   |                    | u_queue.u_macro                |                                                            |
   +--------------------+--------------------------------+------------------------------------------------------------+
   | register_file      | u_register_file                | port settings, counters, interrupt status and enable,      |
   |                    |                                | table access, core side of the register handshake          |
   +--------------------+--------------------------------+------------------------------------------------------------+
   | ring_node          | u_ring_node                    | ring framing and forwarding, ring side of the register     |
   |                    |                                | handshake, on clk_ring                                     |
   +--------------------+--------------------------------+------------------------------------------------------------+
   | reset_sync         | u_core_reset, u_ring_reset     | reset synchronizer of each clock domain                    |
   +--------------------+--------------------------------+------------------------------------------------------------+
   | clock_gate,        | inside the units               | clock gates and two-flop synchronizers                     |
   | sync_2ff           |                                |                                                            |
   +--------------------+--------------------------------+------------------------------------------------------------+

SRAMs, clock gates and synchronizers appear only inside the wrappers ``sram_512x64``,
``sram_256x32_2p``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``, which are the only modules that
instantiate kit cells or macros. The SRAM wrappers tie the bit masks high, the BIST inputs low and
A_DLY (and B_DLY) high. The bank wrapper drives A_MEN from the enable, A_WEN from the enable with
write, and A_REN from the enable without write. In the queue wrapper port A only writes and port B
only reads. Read data is valid in the cycle after the read. The top level instantiates each unit by
name, without generate blocks, because the floorplan scripts find the macros and units by these
names.

Clock gates (sg13g2_slgcp_1) are placed where a wide register has an enable: each remap table, the
settings of the register file, each ingress packing register, each bank's read data register in the
arbiter, and each prefetch FIFO. Each unit with a clock gate has a ``test_enable`` input, driven by
``scan_en``.

3 Page buffer and credits
=========================

3.1 Banks and pages
-------------------

The buffer holds 32 KiB in eight banks of 512 x 64 bits, divided into ``PAGES`` pages of
32768 / ``PAGES`` bytes. At ``PAGES`` = 64 a page holds 512 bytes, which is 64 words and 8 rows of
each bank. Word w of page p lies in bank w mod 8 at row p x ``ROWS_PER_PAGE`` + floor(w / 8), where
``ROWS_PER_PAGE`` = 512 / ``PAGES``. Consecutive words therefore go to consecutive banks, and each
packet is striped over all eight. For example, word 13 of page 5 is in bank 5 at row 41. Word k of a
packet, counted from its header, is word k mod ``PAGE_WORDS`` of page floor(k / ``PAGE_WORDS``) of the
packet's page chain, where ``PAGE_WORDS`` = 4096 / ``PAGES`` (64).

The ingress stores the whole packet: the header as corrected (its data bits and ECC[5:0]), the
payload, the footer and the padding of the last beat. Beat 2j goes into bits [31:0] of word j and
beat 2j + 1 into bits [63:32]. A last word with a single beat has bits [63:32] at 0, and a short
packet takes one word.

``PAGES`` is 64. The page count sets the size of the buffer manager's tables (free-page bitmap, reader
counts, page links and page owners), which are flip-flops, and the width of every page field. Table 4
gives the logic cells (instances less macros, buffers and tie cells) that synthesis of the same RTL
gave at the slow corner for each accepted value. The floorplan was planned for an estimate of about
31,000 cells, and 64 comes nearest to it. The buffer size, the quota in bytes, the largest packet and
the descriptor format are the same at every value, and the rules of this document hold for any
``PAGES`` from 64 to 256.

.. table:: Table 4. Logic cells by page count

   =========  ==========  ========  ===========
   ``PAGES``  Page        Quota     Logic cells
   =========  ==========  ========  ===========
   64         512 bytes   16 pages  38,136
   128        256 bytes   32 pages  46,342
   256        128 bytes   64 pages  64,407
   =========  ==========  ========  ===========

The size check of the sign-off limits plans 62,000 cells and accepts a synthesized netlist of up to
1.5 times that, 93,000 logic cells. The plan is twice the estimate of about 31,000, because synthesis
settings alone move the count by half. Release 1.0's RTL at ``PAGES`` = 64 synthesizes to 37,999 logic
cells (run R04), after the bank read-data registers lost their reset.

3.2 Page ownership
------------------

A page passes through these steps:

1. Grant. The allocator gives a free page to an ingress whose spare page slot is empty. The page now
   counts in the link's held count. An ingress asks for a spare page whenever it holds none, so every
   link holds one page even when it is idle.
2. Use. When a packet starts writing the page, the ingress sets the page's reader count to the number
   of enabled ports (1 or 2). If the page is not the packet's first, it is linked behind the previous
   one in the link table.
3. Write. Each word is written once. After the last write of a good packet has been granted at its
   bank, the ingress sends one descriptor to each enabled port.
4. Release. A scheduler releases a page once the read of the packet's last word in that page has been
   granted at its bank. Each release lowers the reader count by one, and two releases of one page in
   one cycle lower it by two.
5. Free. When the count reaches zero, the page is freed in the next cycle. Its bitmap bit is set, the
   owner's held count falls by one and one credit is queued for the owner link.

A packet that fails its length check after writing sends no descriptor. Once its last write has been
granted, its ingress hands the first page and the number of pages written to the discard walker in
the buffer manager, which follows the page links and frees one page a cycle. These pages return no
credit, because the ingress returns the packet's whole charge at its last beat. The walker serves the
discarding links one at a time in round robin. A flushing scheduler walks the chain of each flushed
packet and releases the pages through its normal release port.

3.3 Allocation
--------------

The free-page bitmap is searched in 8 groups of ``PAGES`` / 8 bits, and the result of the search is
registered. The allocator grants at most one page every two cycles, in round robin over the ingress
units that request, and grants a link only while its held count (pages granted and not yet freed,
the spare included) is below ``QUOTA``. A grant clears its bit, and the pages freed by the two
release ports and the walker set theirs, in one update at the end of the cycle. No grant is made in
the cycle after a grant, because the search registered in that cycle was taken before the update, so
every grant sees the bitmap left by the previous one. A page freed in one cycle is found by the
search of the next cycle and can be granted in the cycle after that. A grant never names a page that
is released in the same cycle, because a page in use is never free.

The quota also partitions the buffer. Because the held counts of the four links add up to at most
4 x ``QUOTA`` = ``PAGES``, a link below its quota always finds a free page, and no link can take the
pages that another needs.

3.4 Credits
-----------

Each link has a return counter in the buffer manager. In one cycle it takes one credit from each
release port and a whole charge from its ingress, and it sends one ``linkN_credit`` pulse a cycle while
it is not zero. After a core reset each counter is loaded with ``QUOTA`` at the 15th clock edge after
the internal reset is released, so the first pulse of the initial quota is high in the cycle after the
16th edge. Each ingress counts the same pulses and the pages that it charges, and its credit count
equals the decoder's. The charge and return rules as seen at the link are in the interface
specification, section 5.

3.5 Descriptors
---------------

A descriptor is 32 bits: the output data identifier in [31:24], the word count in [23:8] and the first
page, zero-extended, in [7:0]. Each scheduler keeps its descriptors in a 256 x 32 two-port SRAM as four
queues of 64 entries, one for each link, at row link x 64 + tail. Because a link holds at most ``QUOTA``
pages and each stored packet holds at least one, a link has at most ``QUOTA`` descriptors queued at a
port, and 64 entries are enough up to ``PAGES`` = 256. The queue's single write port is shared by
the four ingress units through a round-robin enqueue arbiter that writes one descriptor a cycle.

The two ports of an ingress share one descriptor bus. When both ports are enabled and their output
data identifiers differ, the ingress offers the descriptor to port A first, and to port B, with port
B's identifier, once port A has taken it. Otherwise it offers the descriptor to every enabled port at
once. The ingress holds its descriptor until each enabled port has taken it, and the last beat of its
next packet to be stored waits for that.

Both remap tables are read once, when the header leaves the first stage of the ingress, and the output
data identifier goes into each port's descriptor. This is a few cycles after the header beat is
accepted, and later only while the ingress waits for a spare page, for write room or for its
descriptor to be taken. A later table write therefore never changes a stored packet, and a scheduler
never has to skip a descriptor.

3.6 Invariants
--------------

The RTL asserts the following, and the page ownership models of section 10.2 check the same rules:

* a page is granted only while its bitmap bit is set and freed only while it is clear, so no page is
  granted again before it is freed and none is freed twice
* a release names a page in use with a reader count of 1 or 2, and both ports release one page in one
  cycle only when its count is 2
* a page is put into use only by the link that owns it, with 1 or 2 readers, and the discard walker
  frees only pages of the link whose packet it discards
* each held count and each return counter stays within ``QUOTA``, and an ingress never charges a page
  while its credit count is 0

The testbench checks from the pins that, on every link, the decoder's count, the pulses still queued
and the charges not yet returned add up to ``QUOTA``.

4 Pipeline and throughput
=========================

4.1 Load
--------

Table 5 derives the load on each shared resource from the sustained rate.

.. table:: Table 5. Load at the sustained rate

   +--------------------------------+------------------------------------------+----------------------------+--------+
   | Resource                       | Offered                                  | Capacity                   | Use    |
   +================================+==========================================+============================+========+
   | Link, each                     | one word per 5 cycles, 0.2 words (0.4    | one beat a cycle           | 40%    |
   |                                | beats) a cycle                           |                            |        |
   +--------------------------------+------------------------------------------+----------------------------+--------+
   | Bank, each                     | (4 x 0.2 writes + 2 x 0.8 reads) / 8 =   | one access a cycle         | 30%    |
   |                                | 0.3 accesses a cycle                     |                            |        |
   +--------------------------------+------------------------------------------+----------------------------+--------+
   | Write bus of a bank pair       | 0.8 / 4 = 0.2 writes a cycle             | one write a cycle          | 20%    |
   +--------------------------------+------------------------------------------+----------------------------+--------+
   | Port at four 1.5 Gb/s lanes    | 0.8 words a cycle                        | 0.8152 words a cycle       | 98%    |
   +--------------------------------+------------------------------------------+----------------------------+--------+
   | Page grants                    | 0.8 / 64 = 0.0125 pages a cycle          | one every two cycles       | 2.5%   |
   +--------------------------------+------------------------------------------+----------------------------+--------+
   | Credit pulses, each link       | 0.2 / 64 = 0.0031 pulses a cycle         | one a cycle                | 0.3%   |
   +--------------------------------+------------------------------------------+----------------------------+--------+
   | Descriptor enqueues, each port | 4 packets per 2,405 cycles at 3,840-byte | one a cycle                | 0.2%   |
   |                                | lines                                    |                            |        |
   +--------------------------------+------------------------------------------+----------------------------+--------+

4.2 Port rate and margin
------------------------

A lane carries at most 16 bits a cycle, 1.84 Gb/s at 115 MHz. At 1.5 Gb/s the pacer makes a slot in
1.5 / 1.84 = 0.8152 of the cycles, which gives the pacing increment 65536 x 0.8152 = 53,426 (0xD0B2).
A port at four lanes then carries 0.8152 words a cycle (52.2 bits) against the 0.8 words offered, a
margin of 1.9%.

At 3,840-byte lines each packet is 962 beats on the link and 481 beats on a port at four lanes. The four
packets of one line period (2,405 cycles) take 4 x 481 / 0.8152 = 2,360 slot times, which leaves 45
cycles, about 11 for each packet. The pacer holds one unused slot, so a gap of a single cycle between
packets costs nothing, but longer gaps eat into these 11 cycles. The scheduler therefore reads the next
descriptor and issues the next packet's reads while the current packet drains, and the next packet's
first beat must follow the last beat of the previous one within a few cycles.

4.3 Read pipeline
-----------------

Table 6 gives the read pipeline from a scheduler's request to its port register. Its latency is 6
cycles without bank conflicts, and the bank arbiter returns read data exactly 4 cycles after the cycle
in which it accepts a read.

.. table:: Table 6. Read pipeline

   ====  =================================================  =========================
   Edge  Register                                           Place
   ====  =================================================  =========================
   0     scheduler read request                             spine, bottom
   1     bank grant with row address                        spine
   2     SRAM captures the address                          bank pins
   3     bank read data (6.5 ns access at the slow corner)  channel beside the bank
   4     read crossbar output                               spine
   5     prefetch FIFO                                      spine, bottom
   6     port register                                      bottom band
   ====  =================================================  =========================

A read is issued only when a place in the 8-word prefetch FIFO is reserved for it. A place stays
reserved for 6 cycles, from the request until the word moves to the port register, so 8 places carry
8 / 6 = 1.33 words a cycle without conflicts. That is above the one word a cycle that a port can take,
and the two spare places cover a read that waits a cycle or two for the other port at the same bank.
When both ports want one bank, the port that lost the last such conflict, on any bank, takes it. One
turn serves all banks because with a turn for each bank a faster port that meets a slower one would
have read each next bank last as well, lose every conflict and move at the slower port's rate.
The scheduler keeps the regenerated headers of up to four packets whose reads have started, so the
reads of short packets can run ahead of the port.

4.4 Write path
--------------

Writes take the first three stages of Table 6 from the ingress write FIFO. An ingress produces at most
one word every two cycles, at one beat a cycle on its link. Reads go before writes at a bank, and a
write that has waited 4 cycles takes the bank next, so no writer starves. The two banks of a pair
share one write-data bus from the spine and take at most one write a cycle between them, against 0.2
offered. The 4-word write FIFO absorbs the 4-cycle wait at the full link rate (2 words) and the round
robin among writers. When it fills, the ingress stops, its two-beat input FIFO fills and
``linkN_ready`` falls, so a burst slows the link but nothing is lost.

4.5 Line length and quota
-------------------------

The fixed quota bounds the line length at which the rate is sustained. With line-synchronized links,
all four lines end together and each port sends them in round robin. In the worst case link 3 is
served last, three packets later, while its next line keeps arriving. Table 7 works this case for
3,840-byte lines.

.. table:: Table 7. Pages held by the last link served

   ==============================================  =========================================
   Figure                                          Value
   ==============================================  =========================================
   Beats and pages of one line                     962 beats, 8 pages
   Line period at one word per five cycles         481 x 5 = 2,405 cycles
   Port time of one packet                         481 / 0.8152 = 590 cycles
   Wait of link 3 before its line is read          3 x 590 = 1,770 cycles
   Lines held by link 3 when its read starts       1 + 1,770 / 2,405 = 1.74
   Pages charged at that moment                    8 + 6 = 14 of 16
   ==============================================  =========================================

The 6 pages of the next line are its first 0.74 x 962 = 712 beats, charged at beats 0, 128 and so on
up to 640. The rate is sustained while 1.74 lines fit in 16 pages, which is lines of up to 9 pages
(about 4.6 KB). Longer lines still pass, but link 3 then waits for credits in every line period and
the rate is no longer sustained. Packets over 8,192 bytes are dropped at the header, and a single
packet never needs more than the quota.

Every short packet is charged a whole page until both ports have sent it. Line start and end packets
around every line would add up to two pages to the 14 of Table 7 and use the whole quota. The workload
run of section 10.3 does not send them, and the rate with them is not covered.

5 Clocks and resets
===================

5.1 Clocks
----------

``clk_core`` (115 MHz) comes from the link PHY macro, and ``clk_ring`` (25 MHz) is asynchronous to it.
No clock is divided or generated inside the block. All units run on ``clk_core`` except the ring node,
which runs on ``clk_ring``. In mode ``shift`` both clocks run at 40 ns.

5.2 Register handshake
----------------------

The ring node and the register file exchange a four-phase level handshake. The node places the
address, the write flag and the write data in registers without reset and raises its request. The
register file sees the request through ``sync_2ff``, performs the access, places the read data and the
error flag in registers without reset and raises its acknowledge. The node sees the acknowledge through
``sync_2ff``, takes the read data and the error flag, and drops its request. The register file then
drops the acknowledge, and the node waits until it sees it low. Table 8 lists the signals that cross.

.. table:: Table 8. Clock crossings

   ================================  ===============  ========================================
   Signal                            Direction        Crossing
   ================================  ===============  ========================================
   request                           ring to core     ``sync_2ff``
   acknowledge                       core to ring     ``sync_2ff``
   core ready flag                   core to ring     ``sync_2ff``
   interrupt level                   core to ring     ``sync_2ff``
   address, write flag, write data   ring to core     held while the request is high
   read data, error flag             core to ring     held while the acknowledge is high
   ================================  ===============  ========================================

Four rules keep the handshake sound across a reset of either domain:

* The core ready flag is cleared by the core reset and set only after the register file has seen the
  request low through its synchronizer. That synchronizer resets to a low request, so the register
  file ignores it for two cycles after its reset, until it holds samples of the real request. A short
  core reset during an access is therefore never taken for the end of that access. The register file
  executes a request only while the flag is set.
* The node raises its request two ring cycles (80 ns) after the flag sample that it checks, so after
  a short core reset a request can rise on a flag sampled before the reset, once the register file
  has already seen the request low and set its flag. The register file therefore executes no request
  in the first 15 cycles after its reset ends. A request seen in those cycles clears the flag, which
  stays low until the request has fallen, so the node answers it with an error and the request has no
  effect. At 115 and at 135 MHz, a request raised on a flag sampled before the reset is seen within
  12 cycles of the reset's end, and the request of a header taken three ring cycles (120 ns) or more
  after ``rst_core_n`` rises is seen no earlier than 20 cycles after the reset's end.
* The ring node checks the synchronized ready flag in the ring cycle after it takes the data word of
  a request for this node, before it raises the request line, and again in every cycle while it waits
  for the acknowledge. If the flag is low at the first check, the request line is never raised and
  the response has its error bit set. If the flag falls while the node waits and the acknowledge has
  not arrived, the node drops the request and answers with an error.
* The node raises its request only while it sees the acknowledge low, which waits out an acknowledge
  left high by a ring reset. After its own reset the node raises ``ring_in_ready`` at its first clock
  edge. A request for this node needs two more edges for its two words, so the first check of the
  ready flag comes after the synchronizers have sampled the core twice, and the node never acts on
  their reset values.

Because the ready flag stays low until the core has seen the request low, and a request seen early
after the reset clears it, the node sees a core reset of any length that meets an access, and the
access ends with an error instead of being replayed. A request whose first check sees the core in
reset fails, and one whose header is taken three ring cycles or more after the core reset ends is
executed. The outcome of every request near a core reset is given in the
interface specification, section 7.3.

5.3 Resets
----------

Each reset asserts asynchronously and is released through its own ``reset_sync`` (two flops) in its own
domain, ``u_core_reset`` for ``clk_core`` and ``u_ring_reset`` for ``clk_ring``. With ``test_mode`` at 1
the raw pin resets the domain. The core reset clears the buffer state (the bitmap, the page table and
the page owners included), the queues, the return counters, the register file and the remap tables.
The registers that hold the handshake's address, data and answer have no reset. The ring reset clears
the ring node. What each reset alone does at the ports is given in the interface specification,
section 9.

6 Test
======

The block has full scan and clock gating, and two modes, given in Table 9.

.. table:: Table 9. Modes

   =========  ===========  =============  ==============================================
   Mode       ``scan_en``  ``test_mode``  Clocks
   =========  ===========  =============  ==============================================
   ``func``   0            0              ``clk_core`` 8.695 ns, ``clk_ring`` 40 ns
   ``shift``  1            1              both 40 ns (25 MHz)
   =========  ===========  =============  ==============================================

The RTL leaves ``scan_in`` unread and ties ``scan_out`` to 0. The layout flow swaps the flip-flops for
scan flip-flops after the floorplan and, after a first global placement, stitches them by location into
eight chains. Seven chains hold the ``clk_core`` flip-flops and are balanced in length, and the eighth
holds the ``clk_ring`` flip-flops, and no chain crosses between clocks. No chain ends on the first
stage of a synchronizer. ``test_mode`` bypasses both reset synchronizers, and the reset pins then reach
the flip-flops directly. ``scan_en`` drives the ``test_enable`` input of all clock gates, which
holds the gates open during shift, and it gets its own buffer tree. With ``scan_en`` at 0 the stitched
netlist is equivalent to the RTL.

7 Power grid
============

The grid uses Metal1 rails along the standard-cell rows, Metal5 horizontal straps and TopMetal1
vertical straps. The TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the chip,
whose TopMetal2 straps feed the block where they cross it. The TopMetal1 straps are 4 um wide, in
VDD and VSS pairs at a pitch of one eighth of the spine's width (about 80 um), placed so that each
channel mouth falls midway between two pairs. They feed the Metal1 rails through via stacks, except
in the bottom band's top 100 um under each descriptor queue (section 8.6), whose rails are fed from
the straps of the spine. Over the standard cells, 2 um Metal5 straps lie on the rails every ten rail pitches and skip the rows of the
channels, whose wires leave through the mouths on Metal3 and Metal5. Over each SRAM macro, 2 um Metal5
straps at a 20 um pitch cross the macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``,
with ``VDDARRAY!`` tied to VDD) and connect up to the TopMetal1 straps.

Static IR drop must stay within 3% per rail, 32 mV at 1.08 V, measured from the points where the chip's
TopMetal2 straps cross the block. The chip's grid above those points adds its own drop, and the block
keeps well inside its limit to leave room for it. Table 10 gives the plan's estimate and the drop
that the sign-off command measured on the delivered layouts, which is the figure that holds. A rail
or strap of width w, fed at both ends a span L apart and collecting current density J from a band b
wide, drops at most J x b x rho x L^2 / (8 x w) at its middle, where rho is the sheet resistance. The
workload run's activity replaces the power estimate at sign-off.

.. table:: Table 10. Static IR drop, estimate and measurement (each rail)

   +------------------------------------------------------+--------------------------------------------------------+
   | Figure                                               | Value                                                  |
   +======================================================+========================================================+
   | Limit                                                | 3% of 1.08 V = 32 mV on each rail                      |
   +------------------------------------------------------+--------------------------------------------------------+
   | Bank power (the IHP SG13G2 SRAM macro datasheet,     | 8 x 71.4 uW/MHz x 34.5 MHz = 19.7 mW                   |
   | section Power Characteristics, slow corner)          |                                                        |
   +------------------------------------------------------+--------------------------------------------------------+
   | Logic and clock tree power                           | about 20 mW (estimate)                                 |
   +------------------------------------------------------+--------------------------------------------------------+
   | Current                                              | 40 mW / 1.08 V = 37 mA, of which 18.5 mA in the logic  |
   +------------------------------------------------------+--------------------------------------------------------+
   | Logic current density                                | 18.5 mA / 1.69 mm2 = 11 mA/mm2                         |
   +------------------------------------------------------+--------------------------------------------------------+
   | Metal1 rail (0.44 um, 0.135 ohm/sq, 7.56 um of rows) | 0.02 mV                                                |
   | between TopMetal1 straps 80 um apart                 |                                                        |
   +------------------------------------------------------+--------------------------------------------------------+
   | TopMetal1 strap (4 um, 0.021 ohm/sq, 80 um of core)  | 0.3 mV                                                 |
   | between chip straps 700 um apart                     |                                                        |
   +------------------------------------------------------+--------------------------------------------------------+
   | Metal1 rail in the band's top 100 um under a queue,  | 6.8 mV at the far end at 11 mA/mm2, 0.62 mV for each   |
   | fed from one end 730 um away (section 8.6)           | mA/mm2                                                 |
   +------------------------------------------------------+--------------------------------------------------------+
   | Via stacks, Metal5 straps and macro pins             | under 1 mV (estimate)                                  |
   +------------------------------------------------------+--------------------------------------------------------+
   | Total, estimate                                      | under 8 mV in the band under the queues, under 2 mV    |
   |                                                      | elsewhere                                              |
   +------------------------------------------------------+--------------------------------------------------------+
   | Measured on the workload at the typical corner       | power 30.9 to 57.9 mW, 4.8 to 5.5 mW of it in the      |
   | (run R48)                                            | SRAM macros; cells in the band's top 100 um under a    |
   |                                                      | queue 11.5 to 41.1 mA/mm2 (``make band-current``)      |
   +------------------------------------------------------+--------------------------------------------------------+
   | Rail in the band under a queue at the measured       | 7 to 25 mV at the far end                              |
   | densities                                            |                                                        |
   +------------------------------------------------------+--------------------------------------------------------+
   | Measured drop, worst rail (run R48)                  | 10.0 to 23.2 mV (0.84 to 1.93%), each revision's worst |
   |                                                      | at the core-edge end of the band's top rows under a    |
   |                                                      | queue                                                  |
   +------------------------------------------------------+--------------------------------------------------------+

The measured drop exceeds the plan's estimate. The plan took 20 mW for the logic, where the
revisions' logic draws 26 to 52 mW, and spread it evenly over the core, while the band's top rows
under the queues draw up to nearly four times the plan's density. With the denser queue's measured
density, the rail's estimate lies 0.1 to 2.9 mV above each revision's measured drop. The measured
drop is within the limit on every revision.

IR drop therefore does not set the grid. The strap pitches are set so that all SRAM supply pins are
reached, the channel mouths stay clear, and enough Metal5 tracks stay free for the crossbars. The
integration notes state the feed that the block assumes: chip TopMetal2 straps for VDD and for VSS
crossing the block at most 700 um apart.

8 Floorplan
===========

8.1 Outlines
------------

The block is a rectangle with its long side on the south edge, facing the PHY row. Its core width is
set by the two bank columns and the spine between them. Two columns of 784.48 um and a spine of 644 um
make 2,212.96 um, which is rounded up to 4,611 sites of 0.48 um, a core width of 2,213.28 um in both
revisions.

Starting utilization is the standard-cell area of the netlist as it enters global placement, with
scan flip-flops in and synthesis buffers removed but no tree or repair buffers, divided by the core
area less the macro area. The core height of each revision follows from its utilization goal as

   core height = (cell area / utilization + macro area) / core width, rounded to whole rows of 3.78 um.

Table 11 derives both outlines from the cell area measured on the base revision's netlist entering
global placement at ``PAGES`` = 64. The strip revision places the same netlist.

.. table:: Table 11. Outline derivation

   ==============================  ===================================  ===================================
   Figure                          Base                                 Strip
   ==============================  ===================================  ===================================
   Macro area                      8 x 784.48 x 191.34 +                same
                                   2 x 702.83 x 136.97
                                   = 1,393,352 um2
   Cell area                       809,638 um2                          809,638 um2
   Utilization goal                48%                                  55%
   Core height from the formula    (809,638 / 0.48 + 1,393,352) /       (809,638 / 0.55 + 1,393,352) /
                                   2,213.28 = 1,391.64 um               2,213.28 = 1,294.65 um
   Rows                            368.16, so 368                       342.4998, so 342
   Core                            2,213.28 x 1,391.04 um               2,213.28 x 1,292.76 um
   Starting utilization            809,638 / (3,078,761 - 1,393,352)    809,638 / (2,861,240 - 1,393,352)
                                   = 48.0%                              = 55.2%
   Die                             2,233.44 x 1,413.72 um               2,233.44 x 1,315.44 um
   ==============================  ===================================  ===================================

The strip is 1,391.04 - 1,292.76 = 98.28 um deep, which is 26 rows. The die adds a margin of 10.08 um
on the west and east and 11.34 um on the south and north in both revisions, and its south-west corner
stays at the origin, so the south, west and east edges keep their coordinates. The die areas are
3.157 mm2 for the base and 2.938 mm2 for the strip. Release 1.0's RTL (section 1) measured 812,806 um2 of
cells entering global placement, 48.2% of the base core and 55.4% of the strip's, within a point of
both goals, so the outlines stand.

8.2 Macros
----------

The eight banks form two columns flush with the west and east core edges, each 784.48 um wide, which
leaves a spine of 2,213.28 - 2 x 784.48 = 644.32 um between them for both crossbars. Each column holds
two facing pairs. In a pair the upper bank is placed R0, with its pins down, and the lower one MX, with
its pins up, so both face a channel that holds their bank ports and is entered only from the spine.
The pairs stand back to back. Under each column a descriptor SRAM is placed R0, with its pins facing
the bottom band, and serves the scheduler on its side (queue A on the west, queue B on the east).

The macro script builds each column upwards from a bottom band of 188 um. It leaves a gap of 4 um
between macros that stand back to back and a channel of 90 um between facing banks, and it moves the
lower edge of every macro up onto the row grid, so that rows end on macro edges. Table 12 gives the
resulting stack, which is the same in both columns and both revisions.

.. table:: Table 12. Macro stack above the core's south edge

   ============================  ===========  ========
   Item                          Height (um)  Top (um)
   ============================  ===========  ========
   Bottom band (50 rows)         189.00       189.00
   Descriptor queue, R0          136.97       325.97
   Gap                           6.67         332.64
   Bank 3 or 7, MX               191.34       523.98
   Channel 1 or 3                92.16        616.14
   Bank 2 or 6, R0               191.34       807.48
   Gap                           5.22         812.70
   Bank 1 or 5, MX               191.34       1,004.04
   Channel 0 or 2                92.16        1,096.20
   Bank 0 or 4, R0               191.34       1,287.54
   ============================  ===========  ========

The stack is 1,098.54 um high and ends 1,287.54 um above the south core edge. The base therefore
keeps 1,391.04 - 1,287.54 = 103.50 um of reserve at its north edge, and the strip keeps 5.22 um. The
gaps between macros back to back are at least 4 um and get no cells, and the channels are 92.16 um
high. No straps and no hold buffers are placed in the channel mouths.

8.3 Bottom band and spine
-------------------------

The bottom band, 189 um deep, lies under both columns and the spine and faces the PHY row. The
placer places the units without regions. Table 13 gives where their registers stood in the base
revision's placement (run R17) and why the plan of the band was left.

.. table:: Table 13. Unit placement, base revision, run R17

   ============================  ===========================================  ==============================
   Unit                          Registers, median place (um)                 Note
   ============================  ===========================================  ==============================
   Ingress 0 to 3                spine, x 866 to 1,341, y 711 to 748          beside the bank arbiter
   Input stages of ingress 0, 3  (194, 136) and (2,028, 115)                  under their link pins
   Input stages of ingress 1, 2  (720, 270) and (1,367, 461)                  pulled towards the spine
   Schedulers A and B            (747, 155) and (1,527, 132)                  band, by the queues and pins
   Buffer manager                spine, (1,144, 204)                          above the port logic
   Bank arbiter                  spine, (1,092, 750)                          between the channel mouths
   Register file, ring node      spine, y 1,331 and 1,361                     under the ring pins
   ============================  ===========================================  ==============================

The plan held ingress 0 and 1 in the band under the west column, ingress 2 and 3 under the east
column and the port side of both schedulers in the middle. That does not fit the interface. An
ingress pair exchanges about 1,090 nets with the rest of the block (both remap tables, the page
links, the write data and the descriptors), while the band under a column passes about 700 tracks
out sideways and only the spine's 644 um carry wires north past the queues. Fences for the whole
units stopped global routing, and fences or net weights for the pin stages alone (the input buffer
and header stages of each ingress, the lane stage of each scheduler) moved whole units to the far
end of the die, where their wires filled the die margins (runs R09 to R13). The floorplan check
reports how far each pin stage stands from its pins.

::

   north: ring pins and ring_irq at the centre (103 um reserve in the base, no cells above the columns)
   +--------------+------------------+--------------+
   | bank 0  R0   |  ring node       | bank 4  R0   |
   | channel 0    |  register file   | channel 2    |
   | bank 1  MX   |  bank arbiter    | bank 5  MX   |
   | bank 2  R0   |  ingress units   | bank 6  R0   |
   | channel 1    |  crossbars       | channel 3    |
   | bank 3  MX   |  buffer manager  | bank 7  MX   |
   | desc queue A |                  | desc queue B |
   | scheduler A  |  port logic      | scheduler B  |
   +--------------+------------------+--------------+
   south: link0 link1 port_a port_b link2 link3 (west to east)
   west, within the band: clocks, resets, scan

8.4 Pins
--------

The pin script places each group as in Table 14, and the same script serves both revisions. Pins on
the south and north edges use the vertical routing layers, and pins on the west edge the horizontal
ones. Signal routing stays on Metal1 to Metal5.

.. table:: Table 14. Pin groups

   ==============================  =====  ==========================================  ====
   Group                           Edge   Placement                                   Pins
   ==============================  =====  ==========================================  ====
   ``link0_``                      south  first from the west, under ingress 0        36
   ``link1_``                      south  under ingress 1                             36
   ``port_a_``                     south  middle, west half                           76
   ``port_b_``                     south  middle, east half                           76
   ``link2_``                      south  under ingress 2                             36
   ``link3_``                      south  last, under ingress 3                       36
   clocks, resets, scan, test      west   fixed coordinates within the band's height  22
   ``ring_`` and ``ring_irq``      north  centred                                     37
   ==============================  =====  ==========================================  ====

The six wide groups hold 296 pins on the 2,213 um south edge. The west pins have fixed coordinates
rather than a rule tied to the edge's length, so they do not move when the die gets shorter.

8.5 Strip revision
------------------

The functional-safety controller to the north grows in the next stepping. After base sign-off, the
strip revision gives it a full-width strip of 98.28 um (26 rows) off the north edge, which brings
starting utilization to 55.2% with the same cells. The RTL and the synthesized netlist stay as they
are, and the scan chain order is kept so that the test patterns stay valid. The macros keep their
places, because the stack ends 5.22 um below the strip's north core edge. The south, west and east
pins keep their coordinates and layers, and the north pins keep their order on the new edge.

The strip's sign-off configuration has a frozen table against the base layout (ports, logic and pin
order), its own die-area goal, and a comparison of the pins on the three fixed edges. The revision is
accepted when both revisions sign off at the same limits and the pin coordinates on the south, west
and east edges match the base exactly.

8.6 Routing clearances
----------------------

Vertical wires pass the columns only in the spine and in the 10 um die margins, and the bank ports
of each channel turn north and south at its mouth. Three rules keep those places free.

* No supply via stack stands in the spine within 45 um of its edges above the band, nor within
  125 um of a channel mouth in the channel's rows and 125 um above and below. A stack blocks Metal2
  to Metal5 at each crossing of a rail with a TopMetal1 strap and took two thirds of a gcell's
  vertical tracks there. The rails in those rows are fed by the straps further inside the spine.
* No supply via stack stands in the bottom band's top 100 um under a descriptor queue, from the core
  edge to the queue's inner corner. The band's wires leave it there sideways for the spine, past the
  strap pairs, whose stacks took about a fifth of the horizontal tracks of each gcell edge that they
  cross. A rail there is fed from the spine's straps, up to 730 um away, and drops about
  J x b x rho x L^2 / (2 x w) at its far end, 0.62 mV for each mA/mm2 of the rows' current density
  (Table 10). The cells in those rows draw 11.5 to 41.1 mA/mm2 on the revisions' workloads, and the
  sign-off command's IR drop check measured 10.0 to 23.2 mV (0.84 to 1.93%) there, within the limit
  of 3% (run R48).
* No cell is placed above the columns in the base's north reserve, because such cells reach the
  spine only through the die margins.
* In the base and ``lp-strip``, a region holds the buffer manager's page-link table (the 384
  ``next_page`` registers) at the die's centre line, 300 um wide, from 110 um below to 30 um above
  the band's top, during global placement, and is removed after it. Left alone, the base's placement
  put the table in the band's west wing, and its wires to every ingress unit and both schedulers
  crossed the band.
* Global routing keeps 35% of Metal2 and Metal3, 5% of Metal4 and 10% of Metal5 in reserve.

With these rules, global routing ends with no overflow in the base, the speed grade and
``lp-strip``. The strip ends 2 tracks over beside descriptor queue B's inner corner, at the queue's
pins, and ``lp-spare`` 2 tracks over in the bottom band, each edge with free raw tracks. The ECO
revisions' incremental routes end with none in ``base-eco1`` and 2 tracks over, on the strip's
edges, in ``strip-eco1``. Detailed routing ends with no violation in every revision (run R48).

9 Timing budget
===============

Setup is closed at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners, with
extracted parasitics and 5% OCV. Table 15 gives the budgets.

.. table:: Table 15. Timing budget

   +--------------------------------------+----------------+------------------------------------------------------------+
   | Path or item                         | Budget         | Derivation                                                 |
   +======================================+================+============================================================+
   | clk_core period                      | 8.695 ns       | 115 MHz, with an uncertainty of 0.26 ns for setup and 0.05 |
   |                                      |                | ns for hold                                                |
   +--------------------------------------+----------------+------------------------------------------------------------+
   | Link and ready inputs to the first   | 4.5 ns         | 8.695 - 3.9 - 0.26                                         |
   | register                             |                |                                                            |
   +--------------------------------------+----------------+------------------------------------------------------------+
   | Port outputs from the last register  | 4.1 ns         | 8.695 - 4.3 - 0.26                                         |
   +--------------------------------------+----------------+------------------------------------------------------------+
   | linkN_ready and linkN_credit from    | 4.9 ns         | 8.695 - 3.5 - 0.26                                         |
   | the last register                    |                |                                                            |
   +--------------------------------------+----------------+------------------------------------------------------------+
   | Ring ports                           | 23.7 ns        | 40 - 16 - 0.26                                             |
   +--------------------------------------+----------------+------------------------------------------------------------+
   | Bank read to the bank read data      | 1.6 ns         | 8.695 - 0.26 - 6.48 x 1.05 (access at the slow corner with |
   | register                             |                | OCV), about 1.3 ns after setup and skew, so the register   |
   |                                      |                | sits at the bank pins with no logic before it              |
   +--------------------------------------+----------------+------------------------------------------------------------+
   | Descriptor queue read                | 2.8 ns         | 8.695 - 0.26 - 5.39 x 1.05                                 |
   +--------------------------------------+----------------+------------------------------------------------------------+
   | Grant register to SRAM pins          | one cycle      | address, enables and write data cross the spine and the    |
   |                                      |                | channel, up to about 1.5 mm                                |
   +--------------------------------------+----------------+------------------------------------------------------------+
   | Hold at SRAM inputs                  | 0.85 to 1.2 ns | address to data at the slow corner, met by delay cells     |
   |                                      |                | behind the grant register outputs in the spine, on the     |
   |                                      |                | branches that lead to the SRAM pins alone and never in the |
   |                                      |                | channel mouths. The released revisions keep each SRAM      |
   |                                      |                | clock 0.05 to 0.08 ns behind its registers, which adds     |
   |                                      |                | that much to the hold and costs delay cells. An early SRAM |
   |                                      |                | clock would reduce the hold by its lead (section 12.4).    |
   +--------------------------------------+----------------+------------------------------------------------------------+
   | Placed slack before routing          | 0.43 ns        | within 5% of the period at the slow corner, with scan,     |
   |                                      |                | clock gates, OCV and uncertainty                           |
   +--------------------------------------+----------------+------------------------------------------------------------+
   | Mode shift                           | 40 ns          | both clocks. scan_in and scan_out take 16 ns of external   |
   |                                      |                | delay each way, and the functional and ring ports, which   |
   |                                      |                | the tester holds steady during shift, are bounded at one   |
   |                                      |                | shift period                                               |
   +--------------------------------------+----------------+------------------------------------------------------------+

The constraints carry only these exceptions, each for the reason given:

* Paths between ``clk_core`` and ``clk_ring`` get a maximum delay of one ``clk_core`` period, without
  clock latency, and no hold check. The clocks are asynchronous, and every signal that crosses goes
  through ``sync_2ff`` or is one of the held buses of Table 8. The held buses are stable from before
  the request or acknowledge rises until after it has passed two synchronizer flops, and the bound
  keeps them settled before the synchronized signal is seen.
* In mode ``func``, paths from ``rst_core_n`` and ``rst_ring_n`` get a maximum delay of one period in
  place of a budget, and no hold check, because both assert asynchronously and are released through
  their synchronizers. The synchronized resets are timed as recovery and removal.
* In mode ``func``, ``scan_in`` and ``scan_out`` get a maximum delay of one ``clk_core`` period in
  place of a budget, because they carry chain data only while ``scan_en`` is high, which the mode holds
  off.
* In mode ``shift``, the functional and ring inputs and outputs get a maximum delay of one shift period
  (40 ns) in place of a budget, because the tester holds the functional pins steady while the chains
  shift and does not strobe the functional outputs.
* In mode ``shift``, both reset pins get a maximum delay of one period without clock latency, and no
  hold check. With ``test_mode`` at 1 each pin resets its whole domain directly, and the tester holds
  it steady through the shift.
* Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0, and mode ``shift`` holds both at 1.

10 Verification plan
====================

10.1 Reference model and testbench
----------------------------------

A SystemVerilog reference model of the block comes before the RTL. Written from this specification
and the interface specification, it predicts the stream on each port, the credits on each link, the
counters and the interrupt bits. The self-checking top-level testbench is written from the same
documents, independently of the RTL. It drives the links as decoders that keep their own credit
count, drives the ring as the ring master, takes the ports as receivers with a ready pattern of its
own, and compares everything against the model. Assertions in the testbench check the handshake rules,
that no port accepts a transfer in reset, and the credit rules of the interface specification,
section 5.

The testbench has twelve runs, selected by ``+test=NAME``, and a run may chain tests
(``+test=core_reset+reset_write``). Each ends with the line ``BENCH PASS`` or
``BENCH FAIL``, has a watchdog, and all twelve together run in under 40 seconds. The model and the
testbench follow ``PAGES`` = 64 unless ``+pages=N`` names another accepted value, which must match the
parameter of the block under test. The workload run
prints ``FIGURE link_words_per_kcycle``, ``FIGURE port_a_words_per_kcycle`` and
``FIGURE port_b_words_per_kcycle``. Each counts 64-bit words per 1,000 cycles over a window of eight
whole line periods after two periods of warm-up, rounded to the nearest integer: beats accepted on all
links divided by two, and beats transferred on each port at four lanes. Each must reach 800. The same
run gives the activity for the power analysis.

10.2 Page ownership models
--------------------------

The page ownership protocol (allocate, write once, one or two readers, release on the last, discard,
credits) is model-checked with the Rumur model checker before the buffer manager's RTL is written.
``make model`` runs both models outside CI. Each must finish within five minutes, and a model that runs
longer is cut down, with what it leaves out stated here.

The message model has two links, two ports, 4 pages and a quota of 2 pages a link. Each link sends
packets of one or two pages, with 0, 1 or 2 readers, that end stored, dropped at the header or
discarded after writing. The messages are the credit pulse, the page request and grant, the page use,
the descriptor, the release, the discard and the charge return, and a port may flush. A message that a
state does not expect is an error. The model checks ownership (a page is free or owned by one
packet, and its count equals its readers still to release), data (a port reads only pages of its own
descriptor, after they were written), order (each port takes the packets of a link in arrival order),
conservation of pages and of credits on each link, and the absence of deadlock, with the idle state
(all pages free, all counts at the quota) reachable from any state.

The pipeline model steps the allocator and the release path one clock at a time, with all their tables
(bitmap, reader counts, page links, held counts and return counters), 4 pages, two requesting links,
both release ports and the discard walker. It has only the stalls and bypasses that this specification
states: one grant every two cycles, the grant's clear and the releases' sets in one update, and no
bypass from a release to a search in the same cycle. Releases may come in any cycle for any page in
use, including both ports on one page in one cycle and a release in the cycle of a grant, and requests
come in consecutive cycles. It checks that no page is granted twice before it is freed, that the
bitmap, the counts and the held counts agree, that pages and credits are conserved, and that no state
deadlocks.

Both models leave out the data values, the bank arbiter, the descriptor queue depth beyond two entries
a link, the charge cap, the ring and the resets. Their sizes are the smallest at which all the requests
above can collide. The decisions that the models need are the rules of sections 3.2 to 3.4: a page
released by both ports in one cycle is freed once with one credit, a freed page can be granted from
the next search, pages freed by the discard walker return no credit, and a return counter takes up to
three increments a cycle. Each counterexample that the models find becomes a case in the run of
Table 16 that covers its unit, and the rule it exposes is added to this section.

Both models report no error on the protocol as stated (1,858,621 states for the message model and
1,922,262 for the pipeline model, each in under four minutes on two threads). With two links the quota
is PAGES divided by the number of links, so that the quotas fill the buffer as they do with four. The
models settle the following rules, which the RTL keeps:

* A scheduler takes ``next[p]`` in or before the cycle in which it releases page ``p``, and the walker
  takes it in the cycle in which it frees ``p``. A freed page's link, count and owner are treated as lost.
* A grant clears its bitmap bit at the edge of its pulse, and the next search starts only after that
  edge. A page freed at an edge can be granted two edges later at the earliest, so a release and a
  grant of one page never fall on one edge.
* A descriptor or a discard is offered only after the cycle that took the packet's last page use.
* A packet dropped at the header needs no spare page.

Each model was also run on deliberately broken copies, to see that its checks fire: a search allowed
while a grant is in flight gave the R1 double grant, a return counter taking one increment a cycle lost a
credit (R4), a double release counted as one left a page held for good (deadlock), granting only while
held + 1 was below the quota stopped a two-page packet (deadlock), a descriptor sent before its page use
let a reader reach an unwritten page, and a dropped packet without its charge return broke credit
conservation. The runs ``+test=alloc`` and ``+test=credits`` carry the matching cases.

The cuts leave out the following. In the message model, grants, charge returns and credit pulses take
effect in the step that sends them, so their timing is checked only in the pipeline model, and a
scheduler takes a descriptor and reads its first page in one step. In the pipeline model, descriptors
go straight into the queues without holding registers or enqueue arbiters, and grants in consecutive
slots are reached but not marked as a cover point, since the marker added 28% to the states. Neither
model covers flush, a core reset in mid-traffic, the delay of the initial credit pulses or the data path.

10.3 Test plan
--------------

Table 16 gives the twelve runs of the testbench.

.. table:: Table 16. Testbench runs

   +------------------------------+--------------------------------------------+--------------------------------------------+
   | Run                          | Drives                                     | Checks                                     |
   +==============================+============================================+============================================+
   | +test=workload               | All four links line-synchronized with      | Both streams against the model, the three  |
   |                              | 3,840-byte lines (DT 0x1E) at one word per | figures at 800 or more, credits back to    |
   |                              | five cycles, both ports at four 1.5 Gb/s   | the quota at the end.                      |
   |                              | lanes with ready high, registers at reset  |                                            |
   |                              | values.                                    |                                            |
   +------------------------------+--------------------------------------------+--------------------------------------------+
   | +test=lanes                  | Each lane mode on each port, packets of    | Byte placement and strobes, start and end, |
   |                              | every length modulo 8, pacing increments   | the pacing bound, a lane change applied at |
   |                              | from 1 to 65535, random port_X_ready, lane | the next packet.                           |
   |                              | changes between packets.                   |                                            |
   +------------------------------+--------------------------------------------+--------------------------------------------+
   | +test=remap                  | Writes of every field of every entry while | Each packet sent as its header found the   |
   |                              | packets of that entry are stored and being | table, refused substitutions keeping their |
   |                              | received, VC changes, substitutions within | DT and counted in PORT_X_REMAP_ERRORS and  |
   |                              | a class and across classes, one port       | IRQ bits 12 and 13.                        |
   |                              | disabled.                                  |                                            |
   +------------------------------+--------------------------------------------+--------------------------------------------+
   | +test=errors                 | Single-bit errors in each of the 24 data   | Outcomes as in the packet outcome table of |
   |                              | and 6 ECC bits, uncorrectable two-bit      | the interface specification, link          |
   |                              | errors on short and long packets, early    | counters, IRQ_STATUS, IRQ_ENABLE and       |
   |                              | last, overrun, a missed end, WC above      | ring_irq, ready high at the charge cap,    |
   |                              | 8,186, both ports disabled. Then ten       | credits back to the quota, no descriptor   |
   |                              | discards after writing in a row on each    | for a discarded packet, every link served  |
   |                              | link alone (links 1, 2, 3, 0), on two and  | by the discard walker, all 64 pages held   |
   |                              | three links at once, and a long good       | again after the discards, no link stalled  |
   |                              | workload after them.                       | for 3,000 cycles.                          |
   +------------------------------+--------------------------------------------+--------------------------------------------+
   | +test=short                  | Frame and line starts and ends with non-   | One page and one word each, field          |
   |                              | zero 16-bit fields, between long packets   | unchanged, 4-byte output with a new ECC,   |
   |                              | and back to back, on all links.            | order kept.                                |
   +------------------------------+--------------------------------------------+--------------------------------------------+
   | +test=credits                | Credit exhaustion by a stopped port and    | Decoder count never negative, the charge   |
   |                              | its release, split VCs so that pages of    | rule, one return for each freed page,      |
   |                              | one link with one reader each are freed in | QUOTA pulses after reset with none before  |
   |                              | one cycle, core resets for the initial     | cycle 18, count back to QUOTA when idle.   |
   |                              | quota.                                     |                                            |
   +------------------------------+--------------------------------------------+--------------------------------------------+
   | +test=conflicts+port_rate    | Packets ending in the same cycle on all    | No descriptor lost, order within each      |
   |                              | four links, reads and writes on one bank,  | link, the shared page freed once with one  |
   |                              | both ports reading one bank, both ports in | credit. A port B packet starts at most two |
   |                              | step so that they release one page in one  | cycles later beside port A traffic than    |
   |                              | cycle. Port B packets ending in each bank  | alone. Each port at least n x PACE / 65536 |
   |                              | in turn, alone and while port A reads      | less 4 beats in any n cycles of a packet   |
   |                              | three quotas. Then port A paced at 0x8000  | from its 16th beat, port B at 0.815 words  |
   |                              | with port B at 0xD0B2 on the same two long | a cycle.                                   |
   |                              | packets of link 0, and port A at 0x8B23 on |                                            |
   |                              | link 0 with port B on links 1 to 3.        |                                            |
   +------------------------------+--------------------------------------------+--------------------------------------------+
   | +test=core_reset+reset_write | Core reset alone, held for three ring      | Ports silent in reset, reset values, error |
   |                              | cycles or more, in mid-traffic with one    | responses as specified, the quota sent     |
   |                              | link at zero credits and one at half,      | again, traffic resumed and matching the    |
   |                              | register accesses during the reset and in  | model. A write answered with error = 1     |
   |                              | the first ring cycle after it, a core      | left at the reset value, one answered with |
   |                              | reset shorter than a ring cycle during an  | error = 0 in effect, and every write whose |
   |                              | access. Then writes to REMAP_A[1][1] and   | header came 120 ns or more after the reset |
   |                              | PORT_B_PACE with a core reset of 0.8 and 2 | executed.                                  |
   |                              | core cycles falling from 220 ns before to  |                                            |
   |                              | 158 ns after the data word, in 2 ns steps, |                                            |
   |                              | each followed by a read.                   |                                            |
   +------------------------------+--------------------------------------------+--------------------------------------------+
   | +test=ring_reset             | Ring reset alone in mid-traffic, after one | Traffic unaffected, ring_in_ready and      |
   |                              | access, after two accesses and during a    | ring_out_valid low in reset, only the      |
   |                              | write, and an access in the first ring     | access in flight lost, no access replayed, |
   |                              | cycle after it.                            | the next access executed.                  |
   +------------------------------+--------------------------------------------+--------------------------------------------+
   | +test=ring                   | Every register read and written, unmapped  | Reset values and access types, unused bits |
   |                              | addresses, writes to ID, frames for other  | read as 0, frames forwarded unchanged,     |
   |                              | nodes and responses forwarded,             | whole and in their order, responses in the |
   |                              | ring_out_ready held low, gaps on ring_in,  | order of their requests and with their     |
   |                              | counters written while they count, IRQ     | data while forwarded frames wait, a        |
   |                              | bits cleared while events arrive.          | counter restarting at the events of the    |
   |                              |                                            | cycle in which it is written, an event     |
   |                              |                                            | setting its IRQ bit again as it is         |
   |                              |                                            | cleared, ring_irq.                         |
   +------------------------------+--------------------------------------------+--------------------------------------------+
   | +test=flush                  | One port stalled mid-packet with           | Valid dropped before the write's response, |
   |                              | port_X_ready low and flushed while the     | the other port unaffected, every page and  |
   |                              | other port runs, packets arriving during   | credit back, packets after the clear sent  |
   |                              | the flush, the flush cleared.              | whole.                                     |
   +------------------------------+--------------------------------------------+--------------------------------------------+
   | +test=alloc                  | Four links crossing a page boundary in the | No page granted twice (RTL assertion),     |
   |                              | same cycle, long runs of grants, every     | data intact across reuse, no link starved, |
   |                              | page in use and reused, links held at      | credits conserved.                         |
   |                              | their quota.                               |                                            |
   +------------------------------+--------------------------------------------+--------------------------------------------+

10.4 Mutants that no port sequence reaches
------------------------------------------

Three mutants of the sign-off draw survive the testbench. Two change nothing at the ports: mutant 97
drops the reset of the page reader counts, which every page use writes before it is read, and mutant
105 holds a bit of an ingress index at 0 where the index has already saturated. Mutant 4 drops the
discard of a read that is still waiting for its bank when a flush ends. It can show only if a read
waits longer than the flush lasts. The shortest flush that the ring can make is 55 cycles with two
back-to-back register writes (12 ring cycles from request to request), and 27 cycles with a ring
reset between them. A read waits for its bank at most 9 cycles: up to 4 cycles for urgent writes, one
turn to the other port and up to 4 more for writes, and the testbench's runs saw at most 5. No port
sequence can therefore show mutant 4, and it stays listed as a survivor.

10.5 Other checks
-----------------

CI runs the sign-off command's lock, design and testbench checks, the flow through global placement
(which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), an equivalence check of that netlist against the RTL, the sign-off command's early
checks on the placed design, and the floorplan check (``scripts/check_floorplan.tcl``). The floorplan
check holds the placed design to the floorplan and scan targets: starting utilization, keep-outs, pin
sides, macro orientation, scan chains and routing layers. ``make signoff`` rebuilds both revisions from
a clean checkout and runs the full sign-off, which checks the testbench on the RTL and the netlists,
coverage and mutants, equivalence, clock-domain crossings, timing in both modes at both corners, the
electrical rules, the power grid and IR drop, DRC and LVS. Short scripts of the project add a scan shift
simulation through every chain of the stitched netlist and a four-state simulation in which no control
output is unknown after reset. The block is flat and needs no timing across levels of a hierarchy.

11 ECO 1
========

11.1 Change
-----------

ECO 1 makes every event counter of the interface specification (section 8.4) saturate at 0xFFFF
instead of wrapping, and sets ``ID`` to 0xCA5B. The chip's software reads the counters as
statistics, and a counter that wraps hides an error flood behind a small value. No port, register
address, reset value other than ``ID``, or timing budget changes, no register is added, and the scan
chains keep their order. The change is an edit of the routed databases of the base and the strip,
which ``make`` lays out from the RTL in ``rtl/`` (section 1); the edit's scripts take those databases
as they are.

The RTL change is ``eco/eco1_counters.patch``. Each counter adds its events to its value, or to 0 in
a cycle with a clearing write, in 17 bits, and takes 0xFFFF where the sum passes it. The testbench
change is ``eco/eco1_bench.patch``. The build applies both to a copy of the sources in
``build/eco1/source``, and the ECO revisions are signed off on that copy.

11.2 Netlist edit
-----------------

The changed RTL is synthesized with the release's synthesis script. No tool computes the functional
patch, so it is derived in three steps (``eco/eco.mk``).

1. The equivalence checker compares the released and the changed synthesized netlists register by
   register and names the register inputs that differ. It names them only in part, so the edit is
   made with those found, compared again, and extended until the two netlists are proven equal. Three
   rounds named all 321 changed inputs: the 320 bits of the twenty counters and bit 0 of the read
   data register, which holds ``ID`` at address 0x000.
2. ``scripts/eco_netlist.py`` copies the changed netlist's logic of each of those inputs back to
   registers, macros, ports and constants. A net whose logic the released netlist has in the same
   structure is taken from the released gate that drives it, so only logic that the release lacks
   becomes a new cell. Synthesis restructures logic far from the change between runs, so this finds
   little to share, and the new counter logic is new cells.
3. ``flow/eco.tcl`` applies the edit to each revision's routed database. It creates the new cells and
   nets, reconnects the 321 register inputs, and removes every cell that then drives nothing. The new
   cells start at the mean place of the released cells on their nets and are legalized into free sites
   with every released cell locked. Timing repair may then resize and buffer the new cells and nets
   only, with every released cell and untouched net held. The touched nets lose their wires and are
   routed by the global router in incremental mode, on the layer reserve with which the global route
   stage made the released routes (section 8.6), and by the detailed router. Antenna repair, filler
   cells, extraction and GDS follow as in the release.

The edit is proven before it reaches a layout: the released synthesized netlist with the edit is
equal to the changed synthesized netlist (step 1). Each routed ECO netlist is then proven against the
changed RTL by the sign-off command's equiv and rtl checks and by the project's own equivalence step
(``make equivalence-eco``).

The project's equivalence step has been seen failing in both ways that it can. In run R22 a
synthesized ECO netlist with bit 15 of ``LINK_0_PACKETS`` left wrapping ended without a proof (exit
status 2), and the step failed, which shows that an undecided proof does not pass. In run R25 the
routed netlist of each ECO revision was given one planted fault: the last gate of the saturation logic
of bit 0 of ``PORT_A_PACKETS`` was changed from NAND2 to NOR2, which keeps every register and makes
the first packet counted read 0. The checker proved the netlist different from the changed RTL (exit
status 1) and named the differing output, register input and gate, so the step also finds and names a
real difference. ``make equivalence-eco-fault`` repeats that run and passes only on a proven
difference.

11.3 Cells and nets touched
---------------------------

Table 17 gives the size of the edit of the delivered layouts, from the netlist edit
(``build/eco1/edit/summary.txt``), the layout edit's report (``eco.rpt`` of each ECO revision) and the
frozen check, all of run R48.

.. table:: Table 17. Size of the edit

   ======================================================  ==========  ==========
   Item                                                    Base        Strip
   ======================================================  ==========  ==========
   Register inputs reconnected                             321         321
   New cells of the netlist edit                           1,366       1,366
   Synthesized gates that the edit no longer needs         1,045       1,045
   Cells removed from the layout                           1,042       1,042
   New cells removed again by timing repair                14          15
   Cells added by timing repair                            25          30
   Nets rerouted by the edit (ECO script)                  1,857       1,861
   Cells added (frozen check)                              1,377       1,381
   Cells removed (frozen check)                            1,042       1,042
   Nets rerouted (frozen check, with the router's)         3,104       3,103
   ======================================================  ==========  ==========

The new cells are 415 two-input NAND gates, 200 NAND2B, 127 OAI21, 119 NOR2, 100 AOI21 and 405 other
gates and buffers. In ``base-eco1`` 1,202 of the 1,352 that stay after timing repair stand in the
north of the spine (x 800 to 1,200 um, y above 1,200 um) beside the register file, and the rest near
the event registers of the ingress units and schedulers that feed the counters (run R48).

11.4 Targets of the ECO
-----------------------

The ECO's own targets are goals of its sign-off levels on the figures of the frozen check. They were
derived from the first netlist edit, that of release 1.0's layouts, before the first sign-off run of
an ECO level, and the figures below are that edit's; Table 17 gives the delivered edit's.

* Cells added, at most 1,560: the 1,335 new cells of the edit, an allowance of 15 % of them (200) for
  timing repair of the new logic, and 25 for antenna diodes.
* Cells removed, at most 1,160: the 1,052 released gates that the edit no longer needs, and 10 % of
  them (105) for buffers and hold cells of the release on those cones, which the layout sweep also
  removes.
* Cells resized and cells moved, 0 each: timing repair holds every released cell, and legalization
  locks them.
* Nets rerouted, at most 6,000: the nets that the edit deletes (1,052), the nets of the new and repair
  cells (1,335 and 200), and the released nets that gain or lose a pin (at most 2 x 321 at the
  registers and about 400 at the shared sources), about 3,000 in all, with the same again for the
  detailed router's rerouting of neighbouring nets.

The frozen check also keeps the ports, pin shapes, pin order, outline and clock tree of each
revision as released. Placement is not kept by that check, because it would count the removed cells,
and is held by the goal on moved cells instead.

11.5 Tests of the change
------------------------

No counter can be preset, so a counter reaches 0xFFFF only after 65,535 events. A packet counter
needs a page for each packet, and a link stores at most one packet every five cycles, because its
ingress holds one spare page and asks for the next only once it has used it (2,000 stored packets
took 9,981 cycles). ``LINK_L_PACKETS`` therefore takes at least 327,675 cycles to saturate. The
ECO's bench patch adds one run, ``+test=saturation``, that saturates one counter of each kind at
once, and joins ``+test=short`` and ``+test=ring_reset`` in one run, so that the bench keeps twelve
runs and every released test still runs. Link 0 alternates packets that are stored with packets that
are dropped, and link 1 sends a packet to be dropped every cycle. The run takes ``LINK_0_PACKETS``,
``LINK_0_CORRECTED``, ``LINK_0_HEADER_ERRORS``, ``LINK_0_DISCARDS``, ``LINK_1_HEADER_ERRORS``,
``LINK_1_DISCARDS``, ``PORT_A_PACKETS`` and ``PORT_A_REMAP_ERRORS`` to 0xFFFF, the last with
refusals on all four links in the cycle that takes it from 0xFFFD past 0xFFFF. It then checks that
every saturated counter stays at 0xFFFF under further events and that ``ID`` reads 0xCA5B. It clears
``LINK_1_HEADER_ERRORS`` at 0xFFFF while an event arrives every cycle and checks the value read later
against the events counted from the write's ring access on. From the pins this bounds the restart
value (it read 226 against at least 178) but cannot single out the event of the write's own cycle.
The run takes 334,635 cycles and 4.1 s on the RTL, and its watchdog allows 368,000 cycles from its
start, 10 % more. The twelve runs of the ECO bench take about 10.6 s on the RTL together, and the
saturation run took 46 s at gate level on the ECO's synthesized netlist. Against the RTL without the
ECO 1 patch the run fails, because the counters wrap and ``ID`` reads 0xCA5A.

The other twelve counters (``LINK_1_PACKETS``, ``LINK_1_CORRECTED``, the counters of links 2 and 3,
and port B's two) use the same saturating adder on other events and are not run to 0xFFFF. Their
saturation rests on the equivalence proofs of the ECO netlists against the changed RTL (section 11.2),
and their counting on the released runs, which the ECO bench keeps.

11.6 Timing before and after
----------------------------

Table 18 gives the worst slack of each mode and corner of the base and the strip and of their ECO
revisions, all from the sign-off command in run R48.

.. table:: Table 18. Slack before and after ECO 1 (ns)

   ======================  ===============  ===============  ===============  ===============
   Check                   Base             Base ECO 1       Strip            Strip ECO 1
   ======================  ===============  ===============  ===============  ===============
   Setup func slow         +0.617           +0.640           +0.585           +0.585
   Setup func typ          +2.332           +2.331           +2.476           +2.474
   Setup func fast         +3.092           +3.092           +3.186           +3.185
   Setup shift slow        +1.017           +0.774           +1.874           +0.921
   Setup shift typ         +4.197           +3.950           +4.528           +4.009
   Setup shift fast        +5.938           +5.673           +6.014           +5.725
   Hold slow               +0.319           +0.321           +0.332           +0.328
   Hold typ                +0.141           +0.141           +0.148           +0.145
   Hold fast               +0.046           +0.046           +0.057           +0.056
   ======================  ===============  ===============  ===============  ===============

Hold is the same in both modes, within 1 ps. The worst functional path of all four starts at the core
reset synchronizer's second stage (``u_core_reset.second_stage``), which the ECO does not touch. In
mode ``shift`` the worst paths are ring crossings from ``u_ring_node.addr``, which the crossing's
bound of one core period holds there too: into the read data register in the base and into the
counters in the strip, and into the saturating adders of ``PORT_A_PACKETS`` in both ECO revisions,
so the ECO takes shift setup at the slow corner to within 0.13 and 0.34 ns of the functional figure.

12 135 MHz speed grade
======================

12.1 The grade
--------------

The 135 MHz speed grade is the revision ``135-strip``. It implements the function of ECO 1 (saturating
counters, ``ID`` 0xCA5B) anew from RTL in the strip outline, with ``clk_core`` at 135 MHz (7.407 ns),
and takes the place of release 1.1's ``strip-eco1`` pin for pin. Its ports, pins, pin order and
outline are frozen against the routed layout of ``strip-eco1``. Placement, clock tree and routing are
made for the grade.

The sources are a copy of the RTL in ``rtl/``, the testbench and the reference model in
``build/135/source``.
The build applies the ECO 1 patches to the copy and then the timing patches of the grade from
``grade/``, whose make include is ``grade/grade.mk``. The constraints are the files of modes
``func`` and ``shift`` of the release, read after ``constraints/cassowary_agg_135.sdc``, which sets
the core period to 7.407 ns. These files take the period and their bounds of one core period from
that setting and use 8.695 ns when it is absent, so the released revisions keep their constraints.

The grade runs the locked testbench of release 1.1 unchanged. The testbench counts cycles and never
changes the pacing increment from its reset value 0xD0B2, so at 135 MHz its figures stand for faster
lanes than at 115 MHz (section 12.2).

The read pipeline of Table 6 keeps its six edges. The bank read is closed by clock skew and placement
(section 12.4), not by an added stage or a two-cycle read, so no latency bound of this document or of
the interface specification moves.

The sign-off level is ``cassowary_agg_135-strip``, configured in ``signoff/cassowary_agg_135.toml``
with the locked limits of ``signoff/cassowary_agg_135.limits.toml``. These are the limits of the
release with ``clk_core`` at 7.407 ns in mode ``func`` and the strip's die-area goal, as Table 19
gives.

.. table:: Table 19. Limits of the grade

   ==================================================  ==================================================
   Limit                                               Value
   ==================================================  ==================================================
   ``clk_core`` in mode ``func``                       7.407 ns (135 MHz)
   ``clk_ring`` in mode ``func``, both clocks in       40 ns
   mode ``shift``
   Clock uncertainty                                   0.26 ns for setup, 0.05 ns for hold
   Link inputs and link outputs                        3.9 ns and 3.5 ns of external delay
   Port outputs and port ready inputs                  4.3 ns and 3.9 ns of external delay
   Ring ports                                          16 ns of external delay
   Link and port throughput                            at least 800 words per 1,000 cycles each
   Die area                                            at most 2,938,000 um2
   Static IR drop                                      within 3% per rail
   Layers                                              signals up to Metal5, grid on Metal5 and TopMetal1
   ==================================================  ==================================================

12.2 Rates
----------

A lane carries at most 16 bits a cycle, which is 2.16 Gb/s at 135 MHz. The pacing increment for a
lane rate r is

   increment = 65536 x r / (16 bits x 135 MHz) = 65536 x r / 2.16 Gb/s.

The reset value 0xD0B2 (53,426) makes a slot in 0.8152 of the cycles at any clock. That is 1.5 Gb/s
lanes at 115 MHz and 1.76 Gb/s lanes at 135 MHz. For 1.5 Gb/s lanes at 135 MHz the increment is
45,511 (0xB1C7), and a port at four lanes then carries 0.694 words a cycle. This is the data rate of
the release, and it serves the four links only up to one word per 5.87 cycles each, which is the
release's one word per five cycles at 115 MHz.

At one word per five cycles a link at 135 MHz delivers 1.728 Gb/s. A port that sends the packets of
all four links must therefore run its four lanes at 1.728 Gb/s or more, and with the reset increment
they run at 1.76 Gb/s, the margin of 1.9% of section 4.2. The testbench's 800 words per 1,000 cycles
on every link and port stand for lanes paced at 1.76 Gb/s, not at 1.5 Gb/s. Table 20 derives each
figure.

.. table:: Table 20. Rates at 135 MHz

   =============================================  ====================================  ==================
   Figure                                         Derivation                            Value
   =============================================  ====================================  ==================
   Lane capacity                                  16 bits x 135 MHz                     2.16 Gb/s
   Share of cycles with a slot at 0xD0B2          53,426 / 65536                        0.8152
   Lane rate at 0xD0B2, 115 MHz                   0.8152 x 16 bits x 115 MHz            1.5 Gb/s
   Lane rate at 0xD0B2, 135 MHz                   0.8152 x 2.16 Gb/s                    1.76 Gb/s
   Increment for 1.5 Gb/s lanes at 135 MHz        65536 x 1.5 / 2.16                    45,511 (0xB1C7)
   Port at four 1.5 Gb/s lanes, 135 MHz           45,511 / 65536                        0.694 words a cycle
   Link rate of the release at 135 MHz            5 x 135 / 115                         one word per 5.87
                                                                                        cycles
   Load of four such links on a port              4 / 5.87 = 0.681 against 0.694        margin 1.9%
   Link at one word per five cycles, 135 MHz      64 bits x 135 MHz / 5                 1.728 Gb/s
   Lane rate needed for four such links           4 x 1.728 Gb/s / 4 lanes              1.728 Gb/s
   Port at four lanes at 0xD0B2, 135 MHz          0.8152 against 0.8 words a cycle      margin 1.9%
   =============================================  ====================================  ==================

12.3 Timing budget
------------------

Setup is closed at the slow corner and hold at the slow and fast corners, with extracted parasitics
and 5% OCV, as in section 9. Table 21 gives the budgets at 7.407 ns, each derived as in Table 15.

.. table:: Table 21. Timing budget at 135 MHz

   +--------------------------------------+----------------+------------------------------------------------------------+
   | Path or item                         | Budget         | Derivation                                                 |
   +======================================+================+============================================================+
   | clk_core period                      | 7.407 ns       | 135 MHz, with an uncertainty of 0.26 ns for setup and      |
   |                                      |                | 0.05 ns for hold                                           |
   +--------------------------------------+----------------+------------------------------------------------------------+
   | Link and ready inputs to the first   | 3.25 ns        | 7.407 - 3.9 - 0.26                                         |
   | register                             |                |                                                            |
   +--------------------------------------+----------------+------------------------------------------------------------+
   | Port outputs from the last register  | 2.85 ns        | 7.407 - 4.3 - 0.26                                         |
   +--------------------------------------+----------------+------------------------------------------------------------+
   | linkN_ready and linkN_credit from    | 3.65 ns        | 7.407 - 3.5 - 0.26                                         |
   | the last register                    |                |                                                            |
   +--------------------------------------+----------------+------------------------------------------------------------+
   | Ring ports                           | 23.7 ns        | 40 - 16 - 0.26, as in the release                          |
   +--------------------------------------+----------------+------------------------------------------------------------+
   | Bank read to the bank read data      | 0.34 ns        | 7.407 - 0.26 - 6.48 x 1.05, for wire, setup and skew at    |
   | register                             |                | the register. The released layouts use 0.6 to 0.7 ns       |
   |                                      |                | there, and the scan flip-flop's setup alone is about       |
   |                                      |                | 0.36 ns, so the SRAM clock leads the register (section     |
   |                                      |                | 12.4).                                                     |
   +--------------------------------------+----------------+------------------------------------------------------------+
   | Descriptor queue read                | 1.49 ns        | 7.407 - 0.26 - 5.39 x 1.05 (5.66)                          |
   +--------------------------------------+----------------+------------------------------------------------------------+
   | Grant register to SRAM pins          | one cycle      | address, enables and write data cross the spine and the    |
   |                                      |                | channel, up to about 1.5 mm, less the lead of the SRAM     |
   |                                      |                | clock                                                      |
   +--------------------------------------+----------------+------------------------------------------------------------+
   | Hold at SRAM inputs                  | 0.85 to 1.2 ns | address to data at the slow corner, less the lead of the   |
   |                                      |                | SRAM clock, met by delay at the grant register outputs in  |
   |                                      |                | the spine, never in the channel mouths                     |
   +--------------------------------------+----------------+------------------------------------------------------------+
   | Clock crossings and reset pins       | 7.407 ns       | one core period, kept as in the release. R26 met it at     |
   |                                      |                | global route, with +0.555 ns on the crossing from          |
   |                                      |                | u_ring_node.addr into u_register_file.link_count.          |
   +--------------------------------------+----------------+------------------------------------------------------------+
   | Placed slack before routing          | 0.37 ns        | within 5% of the period (0.05 x 7.407) at the slow corner, |
   |                                      |                | with scan, clock gates, OCV and uncertainty                |
   +--------------------------------------+----------------+------------------------------------------------------------+
   | Mode shift                           | 40 ns          | both clocks, with 16 ns of external delay on every port,   |
   |                                      |                | as in the release                                          |
   +--------------------------------------+----------------+------------------------------------------------------------+

The exceptions of section 9 are kept unchanged, and their bounds of one core period follow the period.
The port budgets keep the chip's external delays, so each port path on the block's side loses the
whole 1.288 ns of the cut.

12.4 Bank and queue reads
-------------------------

With balanced clocks, a bank read at 7.407 ns leaves 0.34 ns between the SRAM's data and the setup
of the read data register. The released layouts use 0.6 to 0.7 ns for the wire, setup and skew
there, and the setup of the scan flip-flop alone is about 0.36 ns, so no placement closes the read
with balanced clocks. A descriptor queue read leaves 1.49 ns for its wire and the logic in front of
``next_desc``. Table 22 gives the figures of the kit's Liberty files at the slow corner (1.08 V,
125 C) that set these budgets.

.. table:: Table 22. SRAM and register timing at the slow corner

   ===============================================  =====================  ==========================
   Arc or check                                     Range in the tables    Used
   ===============================================  =====================  ==========================
   Bank access, A_CLK to A_DOUT (512 x 64)          6.31 to 6.73 ns        about 6.48 ns
   Queue access, B_CLK to B_DOUT (256 x 32)         5.15 to 5.57 ns        about 5.39 ns
   SRAM address, data and bit mask setup            -1.27 to -0.07 ns
   SRAM enable setup (WEN, REN, MEN)                -0.61 to 0.97 ns
   SRAM address, data and bit mask hold             0.17 to 1.38 ns        0.85 to 1.2 ns (Table 15)
   SRAM enable hold                                 -0.17 to 0.94 ns
   Read data register setup (sg13g2_sdfrbpq_1, D)   -0.05 to 0.78 ns       about 0.36 ns
   ===============================================  =====================  ==========================

The grade closes both reads with clock skew, and each SRAM clock pin leads the registers on its
pins. An SRAM clock that is earlier by a lead L has three effects:

* The read data leaves the SRAM L earlier, so the bank read and the queue read gain L.
* The SRAM captures its inputs L earlier while the grant registers still change at their own edge,
  so the inputs gain L of hold slack and need fewer delay cells.
* The path from the grant registers to the SRAM inputs loses L of setup. That path takes one cycle
  over up to 1.5 mm of spine and channel into pins whose setup is small or negative, and it had
  4.3 to 5.7 ns to spare at global route in run R26.

A later clock at the read data registers would gain the same time for the bank read, but it would
take it from the read crossbar stage behind them (into ``u_bank_arbiter.rd_data_a`` and
``rd_data_b``), which had 2.0 to 2.4 ns to spare in R26, and it would not help the hold at the SRAM
inputs.

The rule of the release that every SRAM clock trails its registers by 0.05 to 0.08 ns would take
that much of the 0.34 ns and undo the lead. The grade drops the rule. Its clock tree may spend up to
0.6 ns of skew on data paths, and the SRAM clock script only reports the lead of each pin and adds no
buffer. Table 23 compares the tree of the release (run R26) with that of the grade (run R27) on
the same netlist, both at global route.

.. table:: Table 23. Clock trees of runs R26 and R27 at global route

   ============================================  ================================  ================================
   Figure                                        R26, tree of the release          R27, tree of the grade
   ============================================  ================================  ================================
   SRAM clock against the registers on its pins  trails by 0.05 to 0.08 ns, with   leads by 0.20 to 0.45 ns (banks)
                                                 buffers                           and 0.43 to 0.47 ns (queues)
   Clock skew                                    all within 0.15 ns                up to 0.6 ns allowed on data
                                                                                   paths
   Setup at the slow corner (ns)                 -0.266                            +0.160
   Setup TNS (ns)                                -80.4                             0
   Failing endpoints                             all 512 bank read data            none
                                                 registers, and the queue read
                                                 into ``u_scheduler_a.next_desc``
                                                 (-0.03 ns)
   SRAM hold delay cells, after the tree and     464 and 637                       85 and 286
   at global route
   Global-route overflow                         7 tracks                          1 track
   Spread of the port registers' clock arrival   0.145 ns                          0.092 ns
   ============================================  ================================  ================================

R27 also met hold at global route, with +0.100 ns. Both runs end their figures at global route. Run
R28 routed the grade with the tree of R27 and signed it off (section 12.8).

12.5 Paths below the cut
------------------------

The cut from 8.695 to 7.407 ns takes 1.288 ns from every path bounded by the core period. In the
sign-off timing of ``strip-eco1`` in run R24 (mode ``func``, slow corner), 688 endpoints had less
than 1.288 ns of setup slack and would fail at 7.407 ns in that layout. Table 24 groups them by class
with the cause and the fix of the grade. No recovery path and no path of ``clk_ring`` alone was below
the cut.

.. table:: Table 24. Path classes of strip-eco1 below 1.288 ns of setup slack, run R24, slow corner (ns)

   +------------------------------------+---------+-------+----------------------------------+------------------------------+
   | Class                              | Worst   | Count | Cause                            | Fix in the grade             |
   +====================================+=========+=======+==================================+==============================+
   | Ring crossings from                | +0.695  | 136   | ECO 1's saturating adders,       | Synthesis of the whole grade |
   | u_ring_node.addr into the counters |         |       | placed as an edit of the routed  | at 7.407 ns, +0.555 ns in    |
   | of u_register_file (packets, remap |         |       | database with the released       | R26 against the bound of one |
   | errors, link counts)               |         |       | neighbours locked. Its cells     | core period.                 |
   |                                    |         |       | eco1_cell_* drive wires of about |                              |
   |                                    |         |       | 150 fF with slews up to 1.1 ns   |                              |
   |                                    |         |       | in the R24 report.               |                              |
   +------------------------------------+---------+-------+----------------------------------+------------------------------+
   | Descriptor enqueue,                | +0.788  | 6     | The valid crosses from ingress 0 | Synthesis and placement at   |
   | u_ingress_0.desc_valid_b into      |         |       | to the enqueue arbiter of        | 7.407 ns, +0.83 ns in R26.   |
   | u_scheduler_b.write_data           |         |       | scheduler B through buffers that |                              |
   |                                    |         |       | drive 159 to 172 fF with slews   |                              |
   |                                    |         |       | near 1 ns (R24 report).          |                              |
   +------------------------------------+---------+-------+----------------------------------+------------------------------+
   | Counters from the core side of the | +0.798  | 112   | ECO 1's clear decode and         | As the first row, +0.62 ns   |
   | handshake, u_register_file.ack     |         |       | saturating adders, as above.     | in R26 from                  |
   | (99) and                           |         |       | Most endpoints are also in the   | u_register_file.core_ready   |
   | u_register_file.core_ready (13)    |         |       | first row, 139 counter bits in   | into the packet counters.    |
   |                                    |         |       | all.                             |                              |
   +------------------------------------+---------+-------+----------------------------------+------------------------------+
   | Bank reads, u_bank_K.u_macro       | +0.937  | 512   | SRAM access of about 6.48 ns at  | SRAM clock lead (section     |
   | A_DOUT into                        |         |       | the slow corner, which leaves    | 12.4), +0.160 ns over all    |
   | u_bank_arbiter.g_bank[*].read_data |         |       | 0.34 ns at 7.407 ns.             | paths at global route in     |
   |                                    |         |       |                                  | R27.                         |
   +------------------------------------+---------+-------+----------------------------------+------------------------------+
   | Link inputs, linkN_valid into      | +1.008  | 11    | The input budget falls from 4.5  | Placement without regions    |
   | u_ingress_N.link_index             |         |       | to 3.25 ns, and the valid        | while the budget is met,     |
   |                                    |         |       | enables the carry chain of the   | with +0.039 ns at global     |
   |                                    |         |       | link index.                      | route in R26. Watched at     |
   |                                    |         |       |                                  | sign-off (section 12.7).     |
   +------------------------------------+---------+-------+----------------------------------+------------------------------+
   | Port ready input, port_b_ready     | +1.049  | 3     | The input budget falls to        | Synthesis and placement at   |
   | into u_scheduler_b.u_lanes         |         |       | 3.25 ns, and port_b_ready        | 7.407 ns.                    |
   |                                    |         |       | reaches the lane registers       |                              |
   |                                    |         |       | through a chain of eight         |                              |
   |                                    |         |       | buffers.                         |                              |
   +------------------------------------+---------+-------+----------------------------------+------------------------------+
   | Scheduler logic (prefetch read     | +1.113  | 17    | Logic of the release timed at    | Synthesis and placement at   |
   | pointers into the lane data, port  |         |       | 8.695 ns, with chains of repair  | 7.407 ns.                    |
   | settings into the page and         |         |       | buffers.                         |                              |
   | prefetch registers, a page head    |         |       |                                  |                              |
   | and a header count)                |         |       |                                  |                              |
   +------------------------------------+---------+-------+----------------------------------+------------------------------+

In the first placement of the grade (R26, ideal clocks, slow corner) only the bank read data
registers were below zero, at -0.05 ns, and no other class of Table 24 was. The descriptor queue
reads had +1.494 ns in R24 and are not in the table, but after the clock tree of the release R26 put
``u_scheduler_a.next_desc`` at -0.03 ns (section 12.4).

12.6 Area headroom
------------------

The strip's core less its macros leaves 1,467,889 um2 for standard cells. The floorplan check passes
a starting utilization within one point of the strip's goal of 55%, so the netlist entering
placement may hold at most 56% of that area, about 822,000 um2 of cells. The strip entered with
813,220 um2 (run R19), about 8,800 um2 below that bar, and the edit of ECO 1 adds a net 3,255 um2 to
the layout of ``strip-eco1`` (run R24), the area of its cells less that of the released cells it
removes. Table 25 gives the derivation and the synthesized areas that run R26 compared.

.. table:: Table 25. Area headroom of the strip outline

   ===============================================  ===================================  ==================
   Figure                                           Derivation                           Value (um2)
   ===============================================  ===================================  ==================
   Free core area                                   strip core less the ten macros       1,467,889
   Bar of the floorplan check (56%)                 0.56 x 1,467,889                     822,018
   Strip entering placement (R19, 55.40%)           floorplan check                      813,220
   Headroom of the strip                            822,018 - 813,220                    8,798
   Strip with the net cells of ECO 1 (55.62%)       813,220 + 3,255                      816,475
   Released netlist at 8.695 ns, 41,142 cells       2,075,370 - 1,393,352                682,018
   Grade's netlist at 7.407 ns, 42,132 cells (R26)  2,083,761 - 1,393,352                690,409
   Growth at synthesis, 990 cells                   690,409 - 682,018                    8,391
   Estimate of the grade entering placement         813,220 + 8,391                      821,611 (55.97%)
   ===============================================  ===================================  ==================

The synthesized areas include the ten macros (1,393,352 um2), which the table subtracts. They count
the netlist before the scan swap and with the synthesis buffers, so they are not what the floorplan
check measures, and the estimate assumes that those steps change both netlists by the same area. It
leaves about 400 um2 below the bar, so timing patches and synthesis settings of the grade that add
cells have almost no area left. The floorplan check of R26 measured 820,800 um2 entering placement,
a starting utilization of 55.92%, which passes within one point of 55% with 1,218 um2 to spare. The
grade needed no timing patch (section 12.8), so that figure stands for its layout.

12.7 Link input stages
----------------------

The input stages of ingress 1 and 2 stand at a median of 593 to 733 um from their link pins in the
released layouts (floorplan check of run R20), pulled towards the spine as Table 13 shows. The
4.5 ns of the release from a link input to its first register allowed that distance, and the
3.25 ns of the grade may not. The grade keeps the placement without regions while the placed and
routed link input paths meet their budget. In R26 the path from
``link2_valid`` into ``u_ingress_2.link_index`` had +0.039 ns at global route. The floorplan check
reports how far each pin stage stands from its pins, and the sign-off of the grade checks the budget.
In the grade's layout (run R28) the input stages of ingress 0 to 3 stand at a median of 161, 361, 439
and 161 um from the middle of their pins, and the link input paths met the budget at sign-off with
+0.056 ns, from ``link3_valid`` into ``u_ingress_3.link_index``. They are the grade's slowest paths.

12.8 Changes and results
------------------------

No path report of the grade called for an RTL change. Synthesized as a whole at 7.407 ns, every class
of Table 24 but the SRAM reads met its budget at the first placement (R26), and the SRAM reads close
by the clock lead of section 12.4. The grade's RTL is therefore the RTL in ``rtl/`` with the ECO 1
patches alone, and ``grade/`` holds no timing patch. A patch there (``grade135_*.patch``) would be
applied after ECO 1's to the copy in ``build/135/source``.

Table 26 lists the settings in which the grade differs from the strip revision, each with the report
that called for it.

.. table:: Table 26. Settings of the grade

   ==========================================  ==========================================  ==================================
   Setting                                     Grade                                       Called for by
   ==========================================  ==========================================  ==================================
   Core period in both modes' constraints      7.407 ns, with the bounds of one core       the grade's limits
                                               period that follow it
   Clock tree skew                             up to 0.6 ns, spent on data paths           R26: all 512 bank read data
                                                                                           registers at -0.266 ns
   SRAM clock rule                             each SRAM clock keeps its lead, reported    R26: the trail buffers took about
                                               only                                        0.2 ns from the bank reads
   Setup gate before detailed routing          -0.37 ns (5% of 7.407 ns)                   the grade's period
   Setup margin of the repairs                 0.1 ns                                      R45: detailed routing took 0.046 ns
                                                                                           from a path left at zero
   Wire estimates of the repairs               the sign-off command's corner scaling       R47: the scaling took 0.1 ns from
                                               (capacitance x 1.12 slow, x 0.88 fast)      the worst path at sign-off
   Inner corner keep-outs of placement         30% in place of 40%                         R47: the route ran over at queue
                                                                                           B's inner corner, at its pins
   ==========================================  ==========================================  ==================================

Table 27 gives the sign-off figures of the grade's layout (run R48).

.. table:: Table 27. Sign-off figures of the grade

   =========================================  ==============================================
   Figure                                     135-strip
   =========================================  ==============================================
   Setup, func, slow / typical / fast (ns)    +0.136 / +1.689 / +2.230
   Setup, shift, slow / typical / fast (ns)   +1.678 / +3.880 / +5.125
   Hold, both modes, slow / typical / fast    +0.286 / +0.143 / +0.054
   (ns)
   Starting utilization                       55.63% (816,605 um2)
   Port skew (ns)                             0.068
   Router and antenna violations, DRC, LVS    none, no marker of 862 rules, clean
   Static IR drop                             23.17 mV (1.93%)
   Power on the workload                      57.9 mW, of it the clock 13.9 mW
   Global-route overflow                      none
   =========================================  ==============================================

The repairs after the tree and at global route aim 0.1 ns above zero slack, because detailed routing
took up to 0.05 ns from paths that global route had left at zero, and they estimate the wires with
the sign-off command's corner scaling (Table 26).

13 Low-power revision
=====================

13.1 The revision
-----------------

The low-power revision is ``lp-strip``. It implements the function of ECO 1 (saturating counters,
``ID`` 0xCA5B) anew from RTL in the strip outline at 115 MHz, draws at most 44.0 mW on the
workload, and takes the place of release 1.1's ``strip-eco1`` pin for pin. Its ports, pins, pin
order and outline are frozen against the routed layout of ``strip-eco1``.

The sources are a copy of the RTL in ``rtl/``, the testbench and the reference model in
``build/lp/source``.
The build applies the ECO 1 patches to the copy and then the revision's power patch from ``lp/``,
whose make include is ``lp/lp.mk``. The RTL changes are power changes only (section 13.3). The
constraints are the release's files of modes ``func`` and ``shift``, unchanged. The revision runs
the locked testbench of release 1.1 unchanged, on its RTL and its netlists.

The sign-off level is ``cassowary_agg_lp-strip``, configured in ``signoff/cassowary_agg_lp.toml``
with the locked limits of ``signoff/cassowary_agg_lp.limits.toml``. Table 28 gives the limits that
differ from the release's.

.. table:: Table 28. Limits of the low-power revision beyond the release's

   ==================================================  ==================================================
   Limit                                               Value
   ==================================================  ==================================================
   Power on the workload                               at most 44.0 mW, 10% below release 1.4's
                                                       strip-eco1 (48.88 mW)
   Mean ``clk_core`` arrival in mode ``func``, slow    1.848 to 2.048 ns (release 1.4's strip-eco1:
                                                       1.948 ns)
   Mean ``clk_core`` arrival, typical                  1.133 to 1.333 ns (release 1.4's: 1.233 ns)
   Mean ``clk_core`` arrival, fast                     0.725 to 0.925 ns (release 1.4's: 0.825 ns)
   Die area                                            at most 2,938,000 um2
   ==================================================  ==================================================

The chip balances its clock tree against the block's ``clk_core`` insertion, so a drop-in keeps the
mean arrival at its registers within 0.1 ns of release 1.4's ``strip-eco1`` figures at each corner,
those for which a chip's tree was balanced (integration notes, section 3 and Table 5). Power is measured as for the released levels, on the same workload run with the sign-off
command's settings of mode, corner, window and macro power left as they are. That figure averages
the whole run, of which about 18% is reset, drain and slow ring reads. The power over the
sustained-traffic window, the eight line periods in which the workload measures throughput (42,580
to 209,891 ns), is reported as well for both revisions from one analysis configuration
(``signoff/power_window.toml``), and the revision must be at least 10% below release 1.4's
``strip-eco1`` there too (54.78 mW), at most 49.30 mW.

13.2 Power of strip-eco1
------------------------

Run R32 broke down the power of ``strip-eco1`` as released, on its routed database and the
workload's activity, with the tables of ``make power-analysis`` (``scripts/power/``). Table 29 gives
the power by group over the whole run, as release 1.2's run R31 computed it, and over the window.

.. table:: Table 29. Power of strip-eco1 by group, run R32 (mW)

   ===============================  ==========  ===========  ==================================
   Group                            Whole run   Window       Layout tool, whole run
   ===============================  ==========  ===========  ==================================
   Clock network                    10.87       11.36        11.05
   Registers                        27.23       29.39        17.16
   Combinational logic              5.95        7.21         5.98
   Macros                           4.82        6.82         4.80
   Total                            48.88       54.78        39.00
   ===============================  ==========  ===========  ==================================

The layout tool's power report on the same routed database, typical corner, extracted parasitics
and the same per-pin activity gives 39.00 mW, and 122.9 mW with its default activity. With the
workload's activity the clock network, the logic and the macros agree within 0.2 mW. The registers
take the whole difference of 9.9 mW: the layout tool books 17.16 mW of internal and switching power
on the flip-flops where the sign-off command books 27.23 mW, because the two timers evaluate the
flip-flops' state-dependent internal power tables differently. The sign-off command's figure
decides every target, and the layout tool's figure is used only to compare layouts with each
other.

Every register bit was traced from its clock pin to a clock gate or to the root port, and its
share of loading cycles taken from a simulation of the workload on the RTL that counts the cycles
in which each register's value changes (a lower bound on its loads). Table 30 gives the totals.

.. table:: Table 30. Registers of strip-eco1 by clocking, run R32

   ===============================  =====  ==========  ============  ============
   Clocking                         Flops  Registers   mW whole run  mW window
   ===============================  =====  ==========  ============  ============
   Behind one of the 17 gates       3,444  33          5.86          7.06
   Free-running, with an enable     3,397  327         16.55         17.39
   Free-running, loading always     977    151         4.82          4.94
   ===============================  =====  ==========  ============  ============

A flip-flop on the free-running clock draws about 4.4 uW whatever it loads, about 26 fJ a cycle,
most of it in its clock pin. Behind a gate that opens in a share s of the cycles it draws about
0.3 + 4.1 s uW (ingress ``write_data``, s = 0.33, 1.66 uW). The groups of Table 31 load in few
cycles and have no gate.

.. table:: Table 31. Largest ungated register groups of strip-eco1, run R32

   ================================================  =====  ============  ============================
   Register                                          Flops  mW whole run  Cycles with a change, whole
   ================================================  =====  ============  ============================
   ``u_buffer_manager.next_page``                    384    1.71          0.2%
   ``u_register_file.link_count`` (16 counters)      256    1.24          0.2%
   ``u_bank_arbiter.pair_wdata``                     256    1.17          64.6%
   ``info_header`` (each scheduler)                  128    0.60          0.1%
   ``u_buffer_manager.reader_count``                 128    0.59          2.5%
   ``u_buffer_manager.page_owner``                   128    0.56          0.8%
   ``rd_data_a``, ``rd_data_b``                      64     0.54 each     65.8%
   ``u_lanes.port_data`` (each scheduler)            64     0.44          65.8%
   ``u_lanes.skid_data`` (each scheduler)            64     0.42          65.8%
   ``bank_addr``                                     72     0.32          85.6%
   ``input_data`` (each ingress)                     64     0.29          32.9%
   ``free_map``                                      64     0.29          2.2%
   ``s1_data``, ``s2_data`` (each ingress)           32     0.18 to 0.21  32.9%
   ``write_data`` (each scheduler)                   32     0.15          0.2%
   ``desc_data`` (each ingress)                      32     0.14          under 0.1%
   ================================================  =====  ============  ============================

The clock network holds 1,289 cells in 12 levels of ``clk_core`` and 7 of ``clk_ring``, 17 gates
among them. Its two leaf levels draw 3.69 and 4.88 mW of its 10.87 mW, on 15.5 and 26.4 pF of wire
and pin capacitance, and a leaf buffer of eight flip-flops about 6.6 uW. The release's SRAM clock
rule (trail) led hold repair to 1,110 delay cells, 779 of them on SRAM data pins, which draw
0.25 mW. Of the 11.78 mW of switching power, the clock network takes 5.86 mW, the read crossbar
1.49 mW, the ingress data 1.04 mW, the port data 0.78 mW and the write data towards the banks
0.65 mW. Each of these buses changes only in cycles that carry data, with one exception: the lane
distributors' ``skid_data`` changes in every one of its changing cycles while ``skid_valid`` is low,
for 0.84 mW of the two registers.

The revision must save 4.88 mW over the whole run and 5.48 mW in the window. Run R32's tables are
kept in ``runs/r32_power_breakdown.rst``.

13.3 Changes
------------

The RTL changes are clock gates on the register groups of Table 31 and of the same kind, and the
queue write registers of the schedulers, which load only with a descriptor. They are one patch,
``lp/lp_power.patch``, applied after ECO 1's. Each gate is the ``clock_gate`` wrapper with its test
enable on ``scan_en``, as the release's gates are, so that scan shift clocks every register. The
gate's enable is the group's load condition, or a wider one that covers every register behind it,
and each register keeps its own load condition inside its block, so that it loads exactly as in ECO
1 whenever its gate is open. The gate of a group with a reset also opens while its domain's reset is
asserted, because a simulation that starts in reset sees no reset edge and would otherwise leave
the reset values unloaded. Table 32 lists the 64 new gates, each with the figure of Table 31 that
called for it.

.. table:: Table 32. Clock gates of the low-power revision

   ====================  =====  ===============================================  ============================
   Unit                  Gates  Registers and enable                             Called for by
   ====================  =====  ===============================================  ============================
   Buffer manager        6      page links: a page use that names a previous     ``next_page`` 1.71 mW,
                                page; reader counts: a release or a page use;    ``reader_count`` 0.59 mW,
                                grant and owners: a grant or its pulse; free     ``page_owner`` 0.56 mW,
                                map and held pages: a grant, a free or the       ``free_map`` 0.29 mW, each
                                walk; walker: the walk or a discard; pending     changing in at most 2.5% of
                                credits: a credit change                         cycles
   Register file         8      each link's four counters: their events or       ``link_count`` 1.24 mW,
                                clearing writes; each port's two counters: the   0.2%, with the port
                                same; interrupt status: an event or clear; read  counters 1.70 mW
                                data: a ring access
   Ingress, each         6      input, stage 1 and stage 2 fields: the stage's   ``input_data`` 0.29 mW,
                                advance; packet fields: a header; page fields:   ``s1_data``, ``s2_data``
                                a page start or grant; descriptor and end        0.18 to 0.21 mW, 32.9%
                                fields: a packet's end
   Scheduler, each       7      header records, one gate an entry: the entry     ``info_header`` 0.60 mW,
                                that is free; queue tail and write: an enqueue;  0.1%; ``drain_count``,
                                queue head and fetch: a fetch start or the end   ``next_desc``, ``queue_*``
                                of a flush; next descriptor: its return          0.12 to 0.14 mW
   Lanes, each           1      skid registers: a pushed beat that the port      ``skid_data`` 0.42 mW,
                                register cannot take                             changing without data
   Bank arbiter          10     each pair's write data and turns: a write found  ``pair_wdata`` 1.17 mW,
                                for the pair; each pair's addresses:             ``bank_addr`` 0.32 mW,
                                a grant of its banks; read data towards each     ``rd_data_a``, ``rd_data_b``
                                scheduler: its read                              0.54 mW each
   ====================  =====  ===============================================  ============================

Two groups now hold data in cycles that carry none, so their values differ from ECO 1's in those
cycles:

* The schedulers' queue write index and data (``write_index``, ``write_data``, 38 flip-flops each)
  loaded the tail and descriptor of the round-robin link in every cycle. They now load only in the
  cycle of an enqueue, behind the enqueue gate. They drive only the address and data pins of the
  descriptor queue's write port, which writes only under ``write_valid``, the same register with the
  same value as in ECO 1, one cycle after the enqueue whose values they hold, and a disabled port
  ignores its address and data.
* The lane distributors' skid registers (``skid_data``, ``skid_strobe``, ``skid_start``,
  ``skid_end``, 74 flip-flops each) loaded the incoming beat in every cycle while the skid was empty.
  They now load only when a beat is pushed that the port register cannot take
  (``beat_push & ~output_load``). The port register takes the skid entry only under ``skid_valid``,
  which is set in exactly that case, and a beat is never pushed while ``skid_valid`` is high.

No port sees either difference. Registers that reach a port (the lane distributors' ``port_data``
and strobes, the link credits and the ring outputs) are not changed. The bank arbiter's read data
towards the schedulers (``rd_data_a``, ``rd_data_b``) already loaded only under their read's valid,
so their gates change no value.

No flip-flop is added or removed, the register map, the reset values and ``ID`` are ECO 1's, and the
read pipeline keeps its six edges. Some registers moved into the generate block of their gate and
carry its name (for example ``u_register_file.g_link_counters[0].count``), which changes no
function.

13.4 Savings and area
---------------------

Table 33 gives the saving planned for each group of changes from run R32, before the first layout.
A flip-flop on the free-running clock draws about 4.1 uW in its clock pin and about 0.8 uW of its
leaf buffer, and behind a gate it draws these only in the cycles in which the gate opens, taken as
the share of cycles in which the group changes (a lower bound on the loads, so the estimate is an
upper bound).

.. table:: Table 33. Planned savings of the changes, from run R32

   ==================================  =====  ============  ============  ============  ============
   Changes                             Flops  R32 whole     R32 window    Saving whole  Saving window
                                              run (mW)      (mW)          run (mW)      (mW)
   ==================================  =====  ============  ============  ============  ============
   Buffer manager                      772    3.47          3.52          3.74          3.74
   Register file                       351    1.70          1.71          1.72          1.72
   Ingress units                       1,356  6.59          6.93          5.57          5.34
   Schedulers                          584    2.67          2.79          2.86          2.86
   Lane distributors                   150    0.95          1.04          0.32          0.23
   Bank arbiter                        472    2.69          2.86          0.75          0.43
   Sum                                 3,685  18.07         18.84         14.96         14.32
   Needed                                                                 4.88          5.48
   ==================================  =====  ============  ============  ============  ============

The sum is three times what the limits need, so no lever beyond the gates and the clock tree was
planned: sizing for power after routing, which would have given setup slack away down to a floor of
0.43 ns (5% of the period), is not applied, and the revision keeps the release's sizing and all its
setup slack for later ECOs.

The strip's outline holds 792,660 to 822,018 um2 of cells entering placement (section 12.6). The 64
gates add 1,971 um2 of gate cells (30.8 um2 each), and their enables and the queue write's load
condition add logic. The revision's netlist synthesizes to 690,466 um2 without its macros, 5,977
um2 above ECO 1's synthesis at the same period, and the floorplan check measured 820,103 um2
entering placement (55.87%), 1,915 um2 below the bar. No change adds flip-flops.

13.5 Clock tree
---------------

The gates put a cell and about two levels of buffers into the clock path of 7,000 of the 7,696
``clk_core`` registers, so the tree is deeper than the strip's. The tree keeps the release's
options, and after it is built every level takes the strongest buffer or inverter
(``flow/post_cts_spare.tcl`` with ``CLOCK_TOP_LEVELS`` covering all levels). The clock port has no
buffer of its own. With these settings the mean ``clk_core`` arrival lies within 0.1 ns of release
1.4's ``strip-eco1`` figures at each corner (Table 28), the revision's goal. It lies 0.122, 0.090 and
0.068 ns after the delivered ``strip-eco1``'s at the slow, typical and fast corners (Table 34).

The SRAM clock rule is that of the speed grade (``SRAM_CLOCK_RULE = lead``): the tree's own SRAM
clock arrival stands, and the SRAM clock script reports it and adds no buffer. The release's rule
made each SRAM clock trail its registers, which hold repair paid for with delay cells on the SRAM
inputs (1,110 in release 1.4's ``strip-eco1``, section 13.2).

13.6 Equivalence
----------------

The revision's placed netlist is proven equal to its own RTL (``make equivalence
REVISION=lp-strip``), as every revision's is. ``make equivalence-lp-eco1`` compares the same netlist
with ECO 1's RTL, with the clock gates taken as the enables of their registers. It ends with a
proven difference at the address pins of the descriptor queues' write port, from the held
``write_index`` of section 13.3 (the held skid registers are not reached by it), and leaves 1,210 register bits without a partner, those that moved
into a gate's generate block under a new name, so it proves no more than that. The locked testbench
on the revision's RTL and netlists stands for the rest (section 13.8).

13.7 Placement
--------------

The revision's first layouts (run R34) ended their global route 3 tracks over the adjusted capacity
at two macro corners: the top row of the bottom band beside descriptor queue B's inner corner, and
bank 1's inner corner at the mouth of the west column's upper channel. Each queue is narrower than
the bank column above it, and the notch of logic between the queue's inner edge and the spine,
82 by 137 um, was placed to 73%; its wires and the queue's pin wires leave through the band's top
row under the notch's mouth and beside the queue's edge. During global placement, partial
blockages hold the lowest 20 um of each notch to 20% and the 40 um around each macro's inner corner
on its pin side to 40% (``NOTCH_KEEPOUT`` and ``CORNER_KEEPOUT`` in ``flow/config.mk``, for every
revision). They are made in the hook before global placement and removed in the hook after it, so
that the power grid, the channel rules, the legalizer and the SRAM hold step, which read every
partial blockage of the floorplan as a bank channel, see none of them. ``lp-strip`` also holds the
buffer manager's page-link table at the die's centre line during global placement, as the base
does (section 8.6), because its last overflowing edge lay on a strap column that the table's wires
climbed (run R47).

13.8 Results
------------

Table 34 gives the revision's sign-off figures against ``strip-eco1`` (run R48, with the
traffic-window power of ``make power-window`` on the same layouts).

.. table:: Table 34. Sign-off figures of the low-power revision

   =============================================  ==========================  ==========================
   Figure                                         strip-eco1                  lp-strip
   =============================================  ==========================  ==========================
   Power on the workload, whole run               49.46 mW                    33.44 mW
   Power in the traffic window                    55.48 mW                    39.49 mW
   Mean clk_core arrival, slow / typ / fast       1.893 / 1.229 / 0.851 ns    2.015 / 1.319 / 0.919 ns
   Setup, func, slow / typical / fast (ns)        +0.585 / +2.474 / +3.185    +1.175 / +2.420 / +3.155
   Setup, shift, slow / typical / fast (ns)       +0.921 / +4.009 / +5.725    +1.482 / +4.435 / +6.057
   Hold, both modes, slow / typical / fast (ns)   +0.328 / +0.145 / +0.056    +0.296 / +0.154 / +0.068
   Starting utilization                           56.25% (edit of the strip)  55.93% (820,933 um2)
   Static IR drop                                 21.58 mV (1.80%)            14.80 mV (1.23%)
   Coverage, lines and branches                   99.6%, 99.1%                99.6%, 96.5%
   Mutants, all and control                       29 of 30, 18 of 20          29 of 30, 18 of 20
   Global-route overflow                          2 tracks (ECO route)        none
   =============================================  ==========================  ==========================

Both power limits are met, 32% and 29% below ``strip-eco1``, and the setup slack of 1.175 ns at the
slow corner stays above the floor of 0.43 ns that sizing for power would have kept. The mean
clk_core arrival lies within its goals at each corner, 0.006 ns inside the upper bound at the fast
corner. The comparison with ECO 1's RTL proves no more than section 13.6 says.

14 Revision with spare cells
============================

14.1 The revision
-----------------

The revision ``lp-spare`` is the low-power revision with spare cells, so that a later functional
change can be made in the metal and via layers alone, with every cell where it stands. It has ECO
1's function, register map, reset values and ``ID`` (0xCA5B), the power gates of section 13, and
the release's constraints of modes ``func`` and ``shift``, and it takes the place of
``strip-eco1`` pin for pin, as ``lp-strip`` does. Its ports, pins, pin order and outline are frozen
against the routed layout of ``strip-eco1``, and its sign-off level ``cassowary_agg_lp-spare``
(``signoff/cassowary_agg_lp_spare.toml``) includes the low-power revision's locked limits
unchanged (Table 28).

The sources are those of ``lp-strip`` with one more patch, ``lp/spare_area.patch``, applied after
the power patch in ``build/spare/source`` (``lp/spare.mk``). The patch recovers the area that the
spare cells need (section 14.3). The floorplan stage places the spare cells (section 14.5), and the
layout keeps ``lp-strip``'s settings except where section 14.8 says. The locked testbench runs on
the revision's RTL and netlists unchanged.

14.2 Area of lp-strip
---------------------

The strip outline holds 792,660 to 822,018 um2 of cells entering placement (Table 25), and
``lp-strip`` enters with 820,931 um2, 1,087 um2 below the upper bar. ``make area-breakdown`` breaks
that area down by unit and cell class. Table 35 gives the classes of both low-power revisions as
delivered.

.. table:: Table 35. Area entering placement by cell class (make area-breakdown, run R48)

   ============================  ================  ================  ==============
   Class                         lp-strip (um2)    lp-spare (um2)    Change (um2)
   ============================  ================  ================  ==============
   Flip-flops                    496,171           496,157           -14
   Clock gates                   2,498             2,498             0
   Enable and hold logic         106,906           91,241            -15,665
   Adders and counters           39,759            37,424            -2,335
   Crossbar and multiplexers     57,413            58,763            +1,350
   Header ECC                    7,165             6,953             -212
   Other logic                   67,296            64,129            -3,167
   Tie cells                     43,722            43,867            +145
   Spare cells with their ties   0                 7,490             +7,490
   Total                         820,931           808,521           -12,410
   ============================  ================  ================  ==============

The classes come from the netlist's structure (run R40 gives the rules). Of the hold logic of
``lp-strip``, 96,415 um2 belongs to registers behind one of the 64 gates of section 13.3. A gate is inserted
ahead of every flip-flop's clock in the group, so where a register's own load condition equals its
gate's enable, its hold multiplexer never selects the held value. The tie cells are one per tied
pin as the floorplan makes them (most of them the reset pins of registers without a reset), and
placement removes about half of them again, so they are an artefact of where the count is taken
and were left.

14.3 Area recovery
------------------

The area patch removes the hold logic of every register whose gate opens exactly on its load
condition, and keeps it where the gate is wider than the load. A reset term in the enable changes
nothing for a register with an asynchronous reset, because the reset loads it regardless of the
clock. It does matter for a register without a reset: its gate opens during reset so that the
reset values load (section 13.3), and without its hold such a register would load data during
reset where ECO 1's holds, so those keep their hold. Table 36 names the registers.

.. table:: Table 36. Hold logic removed and kept by the area patch

   ===================  ==========================================  =====  ===============================
   Unit                 Registers                                   Bits   Reason
   ===================  ==========================================  =====  ===============================
   Bank arbiter         ``pair_wdata``, ``pair_above``              272    removed: gate is ``pair_found``
   Bank arbiter         ``rd_data_a``, ``rd_data_b``                128    removed: gate is the read's valid
   Bank arbiter         ``bank_addr``                               72     kept: one gate covers two banks
   Buffer manager       walker registers while idle                 18     removed: gate is the discard
   Buffer manager       grant, owner and page link registers        --     kept: gate wider than each load
   Register file        ``rdata``, ``error``                        17     removed: gate is the access
   Ingress, each        ``link_index``                              12     removed: gate is ``accept``
   Ingress, each        stage 1 flags, ``expect_header``            5      removed: gate is ``input_pop``
   Ingress, each        ``packet_*`` fields                         48     removed: gate is the header
   Ingress, each        stage 2 flags, ``beat_index``               20     removed: gate is the advance
   Ingress, each        ``input_data``, ``s1_data``, ``s2_data``    128    kept: no reset
   Scheduler, each      ``enqueue_last``                            2      removed: gate is the enqueue
   Scheduler, each      ``next_desc``                               32     removed: gate is the return
   Scheduler, each      header entries                              128    removed: gate is the free entry
   Scheduler, each      ``write_index``, ``write_data``             38     kept: no reset, held data
   Lanes, each          skid registers                              74     removed: gate is the skid load
   ===================  ==========================================  =====  ===============================

About 1,250 register bits lose their hold. The patch also gives every register the name that it
has in ECO 1's RTL again, 7,562 of the 7,818 flip-flops, where the power patch had moved them into
the generate blocks of their gates. The schedulers' header entries (256 bits) keep ``lp-strip``'s
registers inside the gate loop, because an array written on four gated clocks reads as a memory
that the sign-off command's RTL check cannot map. No flip-flop is added or removed, and the
register map, reset values and ``ID`` are ECO 1's. Synthesis gives 668,936 um2 without macros,
22,660 um2 below ``lp-strip``, and the revision enters placement with 801,031 um2 of logic and
7,490 um2 of spare cells, 808,521 um2 in all. The branch coverage of the testbench rises
from 96.5% to 99.1%, since the dead hold branches are gone.

14.4 Slack floor
----------------

A metal-only change cannot resize a cell or add a buffer, and a change that puts spare gates into
a path sends the signal out to an island and back. Section 13.4 keeps a setup floor of 0.43 ns (5%
of the period) for later changes, and the floor for metal-only changes adds the delay of a detour
through two spare gates at the largest island distance of the spare plan. ``make spare-detour``
builds that detour in memory on the routed layout. It takes the gate outside the channels that
lies farthest from its nearest spare AND gate among those with an input driven straight by a
flip-flop, moves that input behind the island's AND gate and OR gate, whose other inputs are tied
so that both pass the signal, and compares the arrival at the load at the slow corner on placement
parasitics. On the delivered layout the gate lies 217.0 um (Manhattan) from its island and the
detour takes 0.660 ns, so the floor is 0.43 + 0.660 = 1.090 ns. A weak driver takes longer: the
farthest gate of all, an ``sg13g2_a22oi_1`` at 220.7 um, is driven by an ``sg13g2_nor2_1`` of
fanout 7, and the same detour from there takes 0.989 ns, so a change from such a gate leads
through the island's buffer.

The floor is a sign-off target of the revision. Its repairs estimate the wires with the sign-off
command's corner scaling (1.12 times the capacitance at the slow corner, 0.88 at the fast one) and
keep 1.2 ns of setup slack where they can, so that no weak cell is left driving a long net on a
path below the floor. The scaling applies to the repairs at global route alone, so that placement
and the clock tree, whose arrival has goals of its own, see the platform's values. ``make slack-floor`` compares the setup slack of the sign-off report with the
floor of ``make spare-detour`` on the same layout, and ``make signoff`` runs it with the project's
own checks.

14.5 Spare cells
----------------

The spare cells stand in 32 islands, each of two rows, placed and fixed by the floorplan stage
(``flow/spares.tcl``) after the power grid and before the floorplan's DEF, so that the floorplan
check counts them in the starting utilization and reports them apart. Table 37 gives the mix. It
follows what ECO 1 added (section 11.3: mostly NAND2, OAI21, NOR2, NAND2B and AOI21) and what a
metal-only change here is expected to carry: a few register bits with reset and scan, their
enable and decode logic, a counter's compare and a constant of ``ID`` or a reset value, from the
ties.

.. table:: Table 37. Spare cells of lp-spare

   =================  ====================  ==========  ===========  ======  ===========
   Type               Cell                  Per grid    Per mouth    Count   Area (um2)
                                            island      island
   =================  ====================  ==========  ===========  ======  ===========
   Register           ``sg13g2_sdfrbp_1``    1           2            36      2,482
   NAND2              ``sg13g2_nand2_1``     2           2            64      465
   NOR2               ``sg13g2_nor2_1``      1           1            32      232
   AND2               ``sg13g2_and2_1``      1           1            32      290
   OR2                ``sg13g2_or2_1``       1           1            32      290
   XOR2               ``sg13g2_xor2_1``      1           1            32      465
   XNOR2              ``sg13g2_xnor2_1``     1           1            32      465
   Inverter           ``sg13g2_inv_1``       1           1            32      174
   Multiplexer        ``sg13g2_mux2_1``      1           2            36      653
   AOI21              ``sg13g2_a21oi_1``     1           1            32      290
   OAI21              ``sg13g2_o21ai_1``     1           1            32      290
   Buffer             ``sg13g2_buf_4``       1           1            32      465
   Tie low            ``sg13g2_tielo``       3           3            96      697
   Tie high           ``sg13g2_tiehi``       1           1            32      232
   Total                                    17          19           552     7,490
   =================  ====================  ==========  ===========  ======  ===========

The 424 spare gates and flip-flops are 1.08% of the netlist's 39,159 logic cells, and with their
128 tie cells they take 7,490 um2, 0.51% of the free core and 0.93% of the cells entering
placement. Every spare input is tied through a tie cell of its island, at most eight loads to a
tie, outputs are open, and every instance name begins with ``spare_``. The gates and ties are
``dont_touch``, so that no repair sizes or removes them.

The grid islands stand on a grid of 214.77 by 220 um: three columns a third of the spine apart
and symmetric about its centre, rows from the middle of the bottom band, and eleven columns across
the band. A grid point moves to the nearest free place within 72 um, or is dropped. No island
stands in a bank channel or within 40 um of a channel's mouth, where the global route ran over
before (runs R11 and R34), nor in a placement keep-out of section 13.7 or under a supply via
stack. One mouth island stands on the spine edge 42 um below each of the four channel mouths and
serves the channel's logic. The plan aims at no logic cell outside the channels lying more than
about 220 um (Manhattan) from an unused spare of each type, half the grid's diagonal, which keeps
the detour of section 14.4 within the floor. The registers at the far ends of the channels lie
up to 930 um from the mouth islands, which the plan accepts to keep the channels free. Table 38
gives the largest distances on the delivered layout (``make spare-distance``, run R48).

.. table:: Table 38. Largest distance to the nearest spare of each type (um, Manhattan)

   =================  ==================  ===================
   Type               Outside channels    Channels included
   =================  ==================  ===================
   Register           220.0               907.4
   NAND2              218.6               927.5
   NOR2               219.5               930.1
   AND2               220.7               927.9
   OR2                220.5               925.5
   XOR2               220.0               922.4
   XNOR2              220.5               918.5
   Inverter           220.3               915.9
   Multiplexer        220.0               908.0
   AOI21              219.8               913.0
   OAI21              219.8               915.4
   Buffer             221.0               918.5
   =================  ==================  ===================

The spare flip-flops are wired as the functional ones, so that a change can use one without a new
cell or a new load on a full leaf. Their clock is ``clk_core`` from the port, ahead of the tree,
which the tree builder buffers with the other sinks. Their scan enable is ``scan_en``, and the
scan stitching puts them into chains 0 to 6 by location. Their reset is the core's synchronized
reset, the net that 3,925 ``clk_core`` registers share, before the reset trees are built, so that
the trees' leaves are sized for them. Only D is tied, low. Their clock pins draw power in every
cycle, which the power figures include.

14.6 Metal-only changes
-----------------------

A metal-only change reconnects spare pins on the routed database and routes the touched nets
again, with no cell added, removed or moved and the filler cells left in place. ``flow/spare_eco.tcl``
reads an edit of pin connections, applies it, checks that every cell and its place are unchanged,
routes the touched nets incrementally and stops if a rerouted net breaks an antenna rule, because a
diode would be a new cell. A used spare keeps its instance name.

The trial change of ``lp/spare_trial.patch`` is one register bit, ``dropped_seen`` in the register
file, set by link 0's drop event and held until reset, and ORed into the ``irq`` register's input.
Its edit (``lp/spare_trial_edit.txt``) uses island 14, 45 um from the ``irq`` flip-flop: the spare
flip-flop, its multiplexer for the next state (its select on the flip-flop's output, the event on
one input and the island's high tie on the other), and its OR gate in front of ``irq``. The trial
revision ``lp-spare-trial`` is not released. Run R43 gives its verdicts.

14.7 Equivalence with ECO 1
---------------------------

``make equivalence-spare-eco1`` compares the revision's synthesized netlist with ECO 1's RTL, with
the clock gates taken as the enables of their registers. The two held-data changes of section
13.3 are left out by holding them in the reference as well (``lp/spare_held_reference.patch``):
the queue write index and data load only with an enqueue, and the skid registers only with a
pushed beat that the port register cannot take. The comparison takes the edge at which a reset
ends as settled, as the recovery checks of the timing sign-off require, and proves the netlist
equal to that reference. A copy of the netlist with one NAND2 changed to a NOR2 gives a proven
difference.

Each held-data change is covered by a checker bound into the RTL from outside the locked files
(``lp/spare_checks.sv``, ``make bench-spare-checks``). It rebuilds ECO 1's every-cycle load from
the same signals and asserts that the descriptor queue's write address and data equal ECO 1's
whenever the write port is enabled, and that the skid entry equals ECO 1's whenever the port
register takes it. All twelve runs of the locked testbench pass with it, with up to 65,540 queue
writes and 7,525 skid entries checked in a run, and a planted fault in each held register fails it.
The workload, ring and saturation runs take no skid entry.

14.8 Layout and results
-----------------------

The layout keeps ``lp-strip``'s settings with four changes. The queue corners' placement keep-outs
hold 30% in place of 40% (run R41). The page-link table is left where global placement puts it,
with which the global route ends 2 tracks over, against 4 with ``lp-strip``'s guide. The tree keeps
a strong root buffer and an ``sg13g2_buf_16`` at the clock port, and the cells of its top eight
levels take the strongest buffer or inverter after it is built (``flow/post_cts_spare.tcl``), which
puts the mean ``clk_core`` arrival within its goals. The repairs at global route estimate the wires
with the sign-off command's corner scaling and keep 1.2 ns of setup slack (section 14.4, run
R47).

Table 39 gives the revision's sign-off figures (run R48, with the traffic-window power of
``make power-window`` on the same layout).

.. table:: Table 39. Sign-off figures of lp-spare

   =============================================  ==============================
   Figure                                         lp-spare
   =============================================  ==============================
   Starting utilization                           55.08% (808,522 um2)
   Spare cells and ties                           552 cells, 7,490 um2
   Setup, func, slow / typical / fast (ns)        +1.162 / +2.877 / +3.464
   Setup, shift, slow / typical / fast (ns)       +2.258 / +4.963 / +6.253
   Hold, both modes, slow / typical / fast (ns)   +0.310 / +0.165 / +0.074
   Mean clk_core arrival, slow / typ / fast       1.869 / 1.227 / 0.858 ns
   Power on the workload, whole run               30.93 mW
   Power in the traffic window                    36.89 mW
   Static IR drop                                 10.04 mV (0.84%)
   Global-route overflow                          2 tracks
   =============================================  ==============================

The slow-corner setup slack lies 0.072 ns above the floor of section 14.4 (1.090 ns on this
layout), which ``make slack-floor`` checks in ``make signoff``. Both power limits are met, 37% and
34% below ``strip-eco1``. The global route ends 2 tracks over its adjusted capacity in the bottom
band, each edge with free raw tracks, and detailed routing ends with no violation. The target of no
overflow is missed (runs R41, R45 and R47) and stays listed.
