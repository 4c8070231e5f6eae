Taiko-OVP interface
===================

Taiko-OVP takes 128-byte header windows from four ingress lanes, recognizes VXLAN-GPE and LISP-GPE overlays, looks up the inner destination in a map-cache, and sends each window on rewritten or unchanged. This document gives what you see at the ports and registers of every level, and is complete enough to verify the design from. The floorplan, clocking derivations and budgets are in the Taiko-OVP plan.

Conventions
-----------

A transfer on a valid/ready port happens at a rising edge of its clock at which both ``valid`` and ``ready`` are 1. A window is eight beats of 128 bits. Byte 0 of a beat is in bits [127:120], so byte *k* of a window is in bits [1023-8k:1016-8k] of the eight beats concatenated in order. A multi-byte header field is big-endian, as on the wire. A port vector that carries one slice for each lane holds lane *i* in slice *i* (for example ``in_data[128i+127:128i]``).

Edges are counted from a pin change: "the *n*-th edge after ``rst_n`` falls" is the *n*-th rising edge of ``clk`` after the pin goes low.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - both 0 in normal operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - shift mode
     - scan chains, see `Scan`_
   * - ``in_valid``, ``in_ready``, ``in_last``
     - in, out, in
     - 4 each
     - ``clk``
     - ingress beat handshake and window end, one bit for each lane
   * - ``in_data``
     - in
     - 512
     - ``clk``
     - ingress beat, 128 bits for each lane
   * - ``out_valid``, ``out_ready``, ``out_last``
     - out, in, out
     - 4 each
     - ``clk``
     - egress beat handshake and window end
   * - ``out_data``
     - out
     - 512
     - ``clk``
     - egress beat
   * - ``out_meta``
     - out
     - 128
     - ``clk``
     - 32 bits for each lane, see `Egress`_
   * - ``out_length``
     - out
     - 32
     - ``clk``
     - 8 bits for each lane, header bytes in the output window
   * - ``out_status``
     - out
     - 12
     - ``clk``
     - 3 bits for each lane, see `Status codes`_
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_ack``, ``ring_in_node``, ``ring_in_address``, ``ring_in_data``
     - in
     - 1, 1, 1, 3, 8, 32
     - ``ring_clk``
     - ring word into the block
   * - ``ring_out_*``
     - out
     - as ``ring_in_*``
     - ``ring_clk``
     - ring word out of the block

Ingress
-------

The upstream pipeline sends each window as exactly eight beats, with ``in_last`` on the eighth. The lane stores the beats of a window in arrival order. If ``in_last`` comes early, the window ends there and its missing bytes read as zero. Beats after the eighth are dropped up to and including the next ``in_last``. The upstream pipeline may pause between beats, and ``in_ready`` may fall at any beat. ``in_valid`` may fall before its beat is taken.

Each lane keeps four windows in flight. With the map-cache answering within its bound and ``out_ready`` held at 1, a lane accepts one window every eight cycles indefinitely, which is 125 Mpps a lane and 500 Mpps for the block.

Egress
------

Every window leaves as exactly eight beats, with ``out_last`` on the eighth, in the order in which the lane received it. ``out_meta``, ``out_length`` and ``out_status`` are constant over the eight beats of a window. While ``out_valid`` is 1 and ``out_ready`` is 0, the beat and these fields hold. While ``out_valid`` is 0, ``out_data``, ``out_last``, ``out_meta``, ``out_length`` and ``out_status`` carry no meaning, and the receiver must ignore them.

A window that is rewritten (status 0) leaves as the new header of `Rewrite`_, with bytes from ``out_length`` to 127 zero. ``out_meta`` is the outgoing instance ID in bits [31:8] and the template's port class in bits [7:0].

Any other window leaves byte for byte as it came in, with ``out_length`` of 128 and ``out_meta`` of 0.

Latency
-------

Latency is counted from the edge at which a window's first beat is accepted to the first edge at which its first output beat is presented with ``out_valid`` at 1.

.. list-table::
   :header-rows: 1

   * - where
     - bound
     - condition
   * - top, west pins to east pins
     - 32 cycles
     - windows of eight beats sent without pauses, one every eight cycles on each lane, with ring table commands alongside, ``out_ready`` at 1
   * - lane, ``in_*`` to ``out_*`` pins
     - 26 cycles
     - as above, with each lookup answered within 9 cycles
   * - lane ``lookup_req`` pins to ``lookup_rsp`` pins
     - 9 cycles
     - from the edge that accepts the request to the edge that samples the response, at the lane's pins, with four lanes, each lane requesting at most once every eight cycles, and ring table commands at full rate
   * - map-cache, uncontended
     - 4 cycles
     - no other request or table access waiting

No register slice is placed on the lookup link, so the map-cache's latency at its own pins is the lane's.

Overlay recognition
-------------------

The lane parses the outer header as follows. Any other case gives status 1 (not an overlay).

.. list-table::
   :header-rows: 1

   * - step
     - rule
   * - Ethernet
     - ethertype at bytes 12 and 13. 0x8100 or 0x88A8 is a VLAN tag of four bytes, after which the next ethertype follows. At most two tags.
   * - IPv4
     - ethertype 0x0800, version 4, IHL of 5 to 15, protocol 17, fragment offset 0. The header is 4 x IHL bytes long.
   * - IPv6
     - ethertype 0x86DD, version 6, next header 17. The header is 40 bytes long. Extension headers are not parsed.
   * - UDP
     - destination port equal to the VXLAN-GPE port register or the LISP-GPE port register. After ``rst_n`` they are 4790 and 4341.
   * - overlay header
     - 8 bytes after the UDP header. Flags byte with I (bit 3, 0x08) and P (bit 2, 0x04) both 1, next protocol in byte 3, instance ID in bytes 4 to 6.

An overlay header that ends beyond byte 127 cannot occur, because the longest outer header (two VLAN tags, IPv4 with 40 bytes of options) puts the instance ID in bytes 94 to 96 and the inner header at byte 98. VXLAN-GPE and LISP-GPE are handled alike once recognized. A window whose I or P flag is 0 (plain LISP, or LISP-GPE carrying locator status bits) leaves unchanged with status 1.

Instance table
--------------

The instance ID selects a set by folding its three bytes: ``index = id[23:16] ^ id[15:8] ^ id[7:0]``. Both ways of the set are read, and a way hits when its entry is valid and holds the same instance ID. Way 0 is taken if both hit. No hit gives status 2 (unknown instance).

.. list-table:: Instance-table entry (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62:39
     - instance ID
   * - 38:27
     - VRF
   * - 26:24
     - permitted next protocols: bit 24 IPv4 (1), bit 25 IPv6 (2), bit 26 Ethernet (3)
   * - 23:16
     - flags, stored for software and not used by the lane
   * - 15:0
     - spare, written as zero

The next protocol is permitted if it is 1, 2 or 3 and its bit is set. Any other value, including NSH and MPLS, gives status 3 (not permitted).

Inner extraction and key
------------------------

The inner header starts at byte *S*, 8 bytes after the overlay header's first byte. The lookup key is the entry's VRF in bits [139:128] and the EID in bits [127:0].

.. list-table::
   :header-rows: 1

   * - next protocol
     - EID source
     - EID encoding
     - last byte needed
   * - 1, IPv4
     - inner destination address, bytes S+16 to S+19
     - IPv4-mapped IPv6, ``::ffff:a.b.c.d``
     - S+19
   * - 2, IPv6
     - inner destination address, bytes S+24 to S+39
     - as is
     - S+39
   * - 3, Ethernet
     - inner destination MAC, bytes S to S+5
     - 0x0003 in bits [127:112], the MAC in bits [47:0], zero between
     - S+13

If the last byte needed lies beyond byte 127, the window gets status 5 (inner header beyond the window) and no lookup is made. The Ethernet encoding lies in the reserved prefix 0003::/16, so it never equals an IPv4-mapped or unicast IPv6 EID. An inner VLAN tag or a non-IP inner frame (ARP, for example) changes nothing in an Ethernet key.

Rewrite
-------

A hit returns the template index and the outgoing instance ID. The lane reads the template entry. If it is not valid, the window gets status 6 (template not valid). Otherwise the output window is the new header followed by the inner bytes:

.. list-table::
   :header-rows: 1

   * - next protocol
     - output bytes
   * - 1, IPv4
     - destination MAC, source MAC, [0x8100 and the tag if VLAN present], ethertype 0x0800, window bytes S to 127
   * - 2, IPv6
     - as for 1, with ethertype 0x86DD
   * - 3, Ethernet
     - destination MAC, source MAC, [0x8100 and the tag if VLAN present], window bytes S+12 to 127 (the inner ethertype and any inner VLAN tags onward)

``out_length`` is the number of these bytes: 14 + 128 - S (IPv4, IPv6) or 128 - S (Ethernet), plus 4 with a VLAN tag. The template's MACs replace the inner Ethernet header's for next protocol 3.

.. list-table:: Template entry (128 bits)
   :header-rows: 1

   * - bits
     - field
   * - 127
     - valid
   * - 126
     - VLAN present
   * - 125:118
     - port class
   * - 117:112
     - zero
   * - 111:96
     - VLAN tag control information
   * - 95:48
     - destination MAC
   * - 47:0
     - source MAC

Status codes
------------

A window takes the first status that applies, in this order.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - lookup made
   * - 1
     - not an overlay
     - no
   * - 2
     - unknown instance
     - no
   * - 3
     - next protocol not permitted
     - no
   * - 5
     - inner header beyond the window
     - no
   * - 4
     - map-cache miss
     - yes
   * - 6
     - template not valid
     - yes
   * - 0
     - rewritten
     - yes

Code 7 is not used.

Map-cache
---------

The map-cache holds 1,024 entries in four ways of 256 sets. The set index is a hash of the 140-bit key, padded with four zero bits at the top to 144 bits and cut into 18 bytes, byte *i* being bits [8i+7:8i]. Each byte is rotated left by *i* mod 8 bits, and the 18 results are XORed. For example, VRF 0x00A with EID ``::ffff:10.0.0.1`` gives set 0x5B.

A way hits when its entry is valid and its VRF and EID equal the key's. If several ways hit, the lowest-numbered one is taken. The response gives the entry's template index and outgoing instance ID, with ``hit`` at 1. A miss gives ``hit`` at 0 and zero fields.

.. list-table:: Map-cache way entry (256 bits)
   :header-rows: 1

   * - bits
     - field
   * - 255
     - valid
   * - 254:243
     - VRF
   * - 242:115
     - EID
   * - 114:107
     - template index
   * - 106:83
     - outgoing instance ID
   * - 82:0
     - zero

Lookup link
-----------

.. list-table::
   :header-rows: 1

   * - port
     - width at the lane
     - meaning
   * - ``lookup_req_valid``, ``lookup_req_ready``
     - 1, 1
     - request handshake. The lane holds the key until it is accepted.
   * - ``lookup_req_key``
     - 140
     - VRF in [139:128], EID in [127:0]
   * - ``lookup_rsp_valid``
     - 1
     - one cycle for each accepted request. There is no ready, and the lane always takes it.
   * - ``lookup_rsp_hit``, ``lookup_rsp_template``, ``lookup_rsp_instance``
     - 1, 8, 24
     - result, meaningful when ``lookup_rsp_valid`` is 1

At the map-cache the ports carry four slices (``lookup_req_key[140i+139:140i]``, ``lookup_rsp_template[8i+7:8i]``, ``lookup_rsp_instance[24i+23:24i]``). Each lane has a request queue of ``REQUEST_QUEUE_DEPTH`` entries, and ``lookup_req_ready`` is 1 while its queue has room. Responses return in request order for each lane. A lane makes at most one request for each window.

A round-robin arbiter grants one access a cycle among the four queues and the ring's table commands. A table command waits behind at most four lookups, and no lookup waits behind more than three lookups and one table command. Two lanes with the same key get the same result, each on its own link, in an order that is free.

Feedthroughs
------------

The map-cache carries the egress of lanes 0 and 2 from ``feedthrough_in_*`` (slice 0 lane 0, slice 1 lane 2) to ``feedthrough_out_*`` through buffers, with no register. ``feedthrough_in_ready`` follows ``feedthrough_out_ready`` the same way. The slices are valid 1, ready 1, last 1, data 128, meta 32, length 8 and status 3 bits wide.

Register ring
-------------

The ring carries 46-bit words on ``ring_clk``: ``valid``, ``write``, ``ack``, ``node[2:0]``, ``address[7:0]`` and ``data[31:0]``. It has no ready. A ring master outside the block sends words into ``ring_in_*`` and reads them back from ``ring_out_*``. The master sends every word with ``ack`` at 0.

Each node adds one ``ring_clk`` register. Nodes in order from ``ring_in_*`` to ``ring_out_*`` are the top (0), lane 0 (1), lane 2 (3), the map-cache (5), lane 3 (4) and lane 1 (2), the top taking a word at the first ``ring_clk`` edge after it is presented. A word therefore comes out six ``ring_clk`` cycles after it goes in. Each partition takes its number from its ``ring_node`` input, which the top ties.

The node named by ``node`` serves a valid word: a write sets its register, a read replaces ``data`` with the register's value, and either sets ``ack`` to 1. Other nodes pass the word unchanged. A word that no node serves comes back with ``ack`` at 0, as does a write that a busy node ignores (see below). A word for an address that the node does not decode is acknowledged, writes are dropped, and reads return 0. A write to INFO, STATUS or READ0 to READ7 is acknowledged and dropped.

.. list-table:: Registers of every node
   :header-rows: 1

   * - address
     - name
     - access
     - meaning
   * - 0x00
     - INFO
     - read
     - node number in [2:0], node kind in [11:8] (0 top, 1 lane, 2 map-cache). Other bits read 0.
   * - 0x01
     - COMMAND
     - write
     - starts a table command: opcode in [3:0], table in [7:4], index in [15:8]. The table field of opcodes 3 and 4 and bits [31:16] are ignored. Reads return the last command, with 0 above bit 15.
   * - 0x02
     - STATUS
     - read
     - busy [0], done [1], aborted [2], error [3]
   * - 0x08 to 0x0F
     - STAGE0 to STAGE7
     - read and write
     - command data, STAGE0 in bits [31:0] of the entry
   * - 0x10 to 0x17
     - READ0 to READ7
     - read
     - data of the last read command that ended done without error, READ0 in bits [31:0] (see `Table commands`_)

.. list-table:: Command opcodes
   :header-rows: 1

   * - opcode
     - name
     - action
   * - 1
     - write entry
     - writes the staged entry to entry *index* of *table* as one whole word
   * - 2
     - read entry
     - reads entry *index* of *table* into READ0 onward
   * - 3
     - write register
     - writes STAGE0 to register *index*
   * - 4
     - read register
     - reads register *index* into READ0

.. list-table:: Tables and registers of each node kind
   :header-rows: 1

   * - node
     - tables
     - registers
   * - lane
     - 0 instance way 0, 1 instance way 1 (64 bits, STAGE0 and STAGE1), 2 template (128 bits, STAGE0 to STAGE3)
     - 0 VXLAN-GPE UDP port, 1 LISP-GPE UDP port (bits [15:0] from STAGE0[15:0], read and write, and READ0[31:16] reads 0); 16 to 22 windows sent with status 0 to 6 (read)
   * - map-cache
     - 0 to 3, way 0 to 3 (256 bits, STAGE0 to STAGE7)
     - 16 lookups, 17 hits (read)
   * - top
     - none
     - 16 to 19 windows accepted by lane 0 to 3, 20 to 23 windows sent by lane 0 to 3 (read)

The top's node has no tables, so it decodes STAGE0 alone. Its STAGE1 to STAGE7 behave as addresses that it does not decode, except that while the node is busy, a write to them comes back with ``ack`` at 0, as one to STAGE0 does.

A lane counts a window by its status when its last beat leaves. The top counts a window at its west pins when a beat with ``in_last`` is accepted, and at its east pins when a beat with ``out_last`` leaves. The map-cache counts a lookup when its response leaves, and a hit when that response hits. Counters are 32 bits, run on ``clk``, wrap, and return to 0 on ``rst_n``. A read copies the whole count in one ``clk`` cycle, so a count read over the ring is never torn.

A command that names an unknown opcode, table or register, or writes a read-only register, ends with done and error set and changes nothing.

Table commands
~~~~~~~~~~~~~~

A command crosses from ``ring_clk`` to ``clk`` as a request and an acknowledge, each through a two-flop synchronizer. The staged data and the command are held on the ring side until the acknowledge returns, and read data is held on the ``clk`` side until the ring side has copied it. STATUS reads busy from the write of COMMAND until the command ends. It then reads done, or aborted if the ``clk`` domain was in reset. Writing COMMAND clears done, aborted and error.

While a node is busy, it ignores writes to COMMAND and STAGE0 to STAGE7 and passes them with ``ack`` at 0. Reads are served as usual. The master must therefore read STATUS until busy is 0 before it stages the next entry, and resend any write that came back with ``ack`` at 0. A STATUS read that the node takes from the 4th ``ring_clk`` edge after the edge that takes its COMMAND write reads the end, or from the 5th at the map-cache while lookups queue ahead of the command. During the table clear after ``rst_n`` a command waits until the clear ends.

Registers that the ``clk`` domain uses, the overlay ports among them, are ``clk``-domain registers written by this command path, so a setting changes between two windows and is never seen half-written.

A read command that ends done without error loads all eight READ registers, and those above its data read 0. A write command, a command that ends with error and a command that ends aborted leave the READ registers as they were, so they still hold the data of the last read command that ended done. ``rst_n`` leaves them unchanged as well. Only ``ring_rst_n`` returns them to 0, as set out under `Resets`_.

Meeting requests
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a table write and a lookup on one entry
     - Accesses are served one a cycle. A lookup served before the write returns the whole old entry, and one served after it the whole new entry. A lane's instance or template read in the same cycle as a write takes precedence and sees the old entry.
   * - a lane's window parsed while an overlay port register changes
     - The window uses either the old or the new port value, never a mix.
   * - two lanes with one key
     - Both are answered from the same entry, in a free order.
   * - a table command during the table clear
     - It stays busy and runs after the clear, on the cleared table.
   * - a table command while ``rst_n`` is asserted
     - It ends by the ``ring_clk`` edge at which its COMMAND write is taken, as set out under `Resets`_.
   * - ring traffic during ``ring_rst_n``
     - Words are lost, as set out under `Resets`_.
   * - a second command while one is busy
     - It is ignored and comes back with ``ack`` at 0.

Resets
------

Each level synchronizes ``rst_n`` and ``ring_rst_n`` in two flops on each clock that it uses, so every reset takes effect, and lifts, at the 3rd edge of that clock after its pin changes, or at the 4th when the pin changes within the first flop's setup and hold window at the 1st edge. In ``test_mode`` the synchronizers are bypassed.

Clock ranges. The statements of this section that count edges of one clock against the other's hold at every ``clk`` period *T* from 0.909 to 1.0 ns, with ``ring_clk`` at any period *R* from 10.0 ns, the period at which the ring is timed, to 11.5 ns. Their derivations, in the Taiko-OVP plan under Resets, take each synchronizer at its slowest: the *n*-th edge after a change as late as *n* periods after it.

Minimum lengths
~~~~~~~~~~~~~~~

A reset's length is counted from its pin's fall to its rise. Each minimum is the longer of the two terms in its row, and a bench or a reset controller computes it at the periods that it runs at.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
     - what it clears
     - at *T* = 1.0 ns, *R* = 10 ns
     - at *T* = 0.909 ns, *R* = 10 ns
   * - ``rst_n``
     - 40 ``clk`` cycles, and 3\ *R* + 2\ *T*
     - every table request that the ring side raises before it sees ``rst_n`` reaches the ``clk`` side before the ``clk`` side leaves reset
     - 40 cycles, 40 ns (3\ *R* + 2\ *T* is 32.0 ns)
     - 40 cycles, 36.4 ns (3\ *R* + 2\ *T* is 31.8 ns)
   * - ``ring_rst_n``
     - 6 ``ring_clk`` cycles, and 4\ *R* + 2\ *T*
     - the ring registers are flushed, and the ``clk`` side sees the ring side's handshake at rest before it leaves its view of the reset
     - 6 cycles, 60 ns (4\ *R* + 2\ *T* is 42 ns)
     - 6 cycles, 60 ns (4\ *R* + 2\ *T* is 41.8 ns)

Over the clock ranges above, 40 ``clk`` cycles are the longer term for ``rst_n`` and 6 ``ring_clk`` cycles for ``ring_rst_n``, so the minimums of the 1.0 ns block, 40 and 6 cycles, hold unchanged at every ``clk`` period from 0.909 to 1.0 ns. With ``ring_clk`` slower than 11.5 ns, ``rst_n`` must be held for 3\ *R* + 2\ *T*.

``rst_n``
~~~~~~~~~

* From the 4th ``clk`` edge after ``rst_n`` falls, ``in_ready`` and ``lookup_req_ready`` are 0, ``out_valid`` and ``lookup_rsp_valid`` are 0, and every window in flight is lost. A window that was leaving ends without ``out_last``.
* After the 4th edge after ``rst_n`` rises, each lane and the map-cache write zero to every table entry, one address a cycle for 256 cycles. ``in_ready`` and ``lookup_req_ready`` stay 0 until the clear ends, and rise by the 270th edge after ``rst_n`` rises. The overlay port registers return to 4790 and 4341, and every counter to 0.
* The first beat accepted after the clear is beat 0 of a new window. The upstream pipeline shares ``rst_n`` and restarts at a window boundary.
* At the top, ``in_ready`` follows the ingress staging, which can take up to four beats of a lane before the lane ends its clear. Those beats wait in the staging.
* On the ring side, ring words are served as usual unless ``ring_rst_n`` is in effect too, and register reads return the ring side's copies. A table command ends by the ``ring_clk`` edge at which the node takes its COMMAND write, counted from the change of ``rst_n``:

  - A command written from the 4th edge after ``rst_n`` falls to the last edge before it rises ends aborted and changes nothing. At the minimum length this interval can be empty.
  - A command in flight when ``rst_n`` falls, or written at the 1st to 3rd edge after it falls, ends done or aborted. Either way it never reaches the table after the ``clk`` side leaves reset, so once the clear has ended its entry reads cleared. A read among these that ends done returns the entry as it was before ``rst_n`` fell.
  - A command written at the 1st to 4th edge after ``rst_n`` rises either ends aborted and changes nothing, or waits for the clear and ends done. Which one depends on the synchronizer, and the entry read after the clear tells which: it reads cleared after an aborted command, and the new entry after a done one.
  - A command written from the 5th edge after ``rst_n`` rises waits for the clear and ends done.
  - The top's node has no table to clear, so at the top's node a command that is not aborted ends done without waiting.

* A command never ends on an earlier command's acknowledge. When a command ends aborted before the ``clk`` side has acknowledged its request, the ``clk`` side acknowledges it without running it, and the next command stays busy until that acknowledge has returned, then runs and ends on its own.
* The cases listed above hold only for a COMMAND write that the node takes while ``ring_rst_n`` is not in effect. A write that ``ring_rst_n`` loses, as set out below, starts no command, whichever edge after a change of ``rst_n`` it falls on. When ``ring_rst_n`` is still held as ``rst_n`` rises, the master's first word after its wait is taken at the 5th ``ring_clk`` edge after ``rst_n`` rises or later, so a command written then waits for the clear and ends done.

``ring_rst_n``
~~~~~~~~~~~~~~

* A node serves or loses a ring word by the ``ring_clk`` edge at which it takes the word from ``ring_in_*``, counted from the change of ``ring_rst_n``:

  - A word taken at the 1st or 2nd edge after ``ring_rst_n`` falls is served.
  - A word taken from the 4th edge after the fall up to and including the 2nd edge after the rise is lost, and ``ring_out_valid`` is 0 after each of these edges.
  - A word taken at the 3rd edge after the fall or the 3rd edge after the rise is served or lost, depending on the synchronizer.
  - A word taken at the 4th edge after the rise or later is served.

* The master must wait at least four ``ring_clk`` cycles after it releases ``ring_rst_n`` before it sends, so its first word is taken at the 5th edge after the rise or later. A word sent in the first cycle after the release is lost, and ``ring_out_valid`` stays 0 until the first word sent after the wait comes out.
* The ring side's STAGE, COMMAND, STATUS and READ registers return to 0. A command in flight is dropped, and its entry reads either old or new. The ``clk`` side returns its half of the handshake to idle before the ring side leaves reset, so the next command starts cleanly.
* Tables, settings, counters and traffic on ``clk`` are unaffected.

When both resets are asserted together, each acts as it does alone. ``ring_rst_n`` drops a command in flight and returns STATUS to 0, and ``rst_n`` clears the tables, so the entry of the dropped command reads cleared once the clear has ended. At power-up both must be asserted, each for at least its minimum length, because the handshake state of each node is defined only by its own clock domain's reset.

Scan
----

.. list-table::
   :header-rows: 1

   * - chain
     - top ports
     - clock
   * - lane *i*, ``clk``
     - ``scan_in[2i]``, ``scan_out[2i]``
     - ``clk``
   * - lane *i*, ``ring_clk``
     - ``scan_in[2i+1]``, ``scan_out[2i+1]``
     - ``ring_clk``
   * - map-cache
     - ``scan_in[8]``, ``scan_in[9]``
     - ``clk``, ``ring_clk``
   * - top
     - ``scan_in[10]``, ``scan_in[11]``
     - ``clk``, ``ring_clk``

Each partition has ``scan_in[1:0]`` and ``scan_out[1:0]``, chain 0 on ``clk`` and chain 1 on ``ring_clk``. In shift mode ``scan_en`` and ``test_mode`` are 1, every clock gate is enabled and the reset synchronizers are bypassed. The tester holds ``rst_n`` and ``ring_rst_n`` at 1 while it shifts, because the bypass takes the raw pins to every flop. The RTL ties ``scan_out`` low, and the chains are stitched after placement. ASAP7's scan flop has only an inverted output, so a chain may invert a bit at each flop.

Partition ports
---------------

Every partition has ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``, ``ring_node[2:0]`` and the ring words. The top passes the raw resets, and each partition synchronizes them itself.

.. list-table:: Lane (``ovp_lane``)
   :header-rows: 1

   * - group
     - ports
   * - ingress
     - ``in_valid``, ``in_ready``, ``in_last``, ``in_data[127:0]``
   * - lookup
     - ``lookup_req_valid``, ``lookup_req_ready``, ``lookup_req_key[139:0]``, ``lookup_rsp_valid``, ``lookup_rsp_hit``, ``lookup_rsp_template[7:0]``, ``lookup_rsp_instance[23:0]``
   * - egress
     - ``out_valid``, ``out_ready``, ``out_last``, ``out_data[127:0]``, ``out_meta[31:0]``, ``out_length[7:0]``, ``out_status[2:0]``

.. list-table:: Map-cache (``ovp_map_cache``)
   :header-rows: 1

   * - group
     - ports
   * - lookup
     - ``lookup_req_valid[3:0]``, ``lookup_req_ready[3:0]``, ``lookup_req_key[559:0]``, ``lookup_rsp_valid[3:0]``, ``lookup_rsp_hit[3:0]``, ``lookup_rsp_template[31:0]``, ``lookup_rsp_instance[95:0]``
   * - feedthroughs
     - ``feedthrough_in_*`` and ``feedthrough_out_*`` as above, two slices each
   * - parameter
     - ``REQUEST_QUEUE_DEPTH``, 2 to 6
