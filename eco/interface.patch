diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -3,6 +3,8 @@
 
 Taiko-OVP takes 128-byte header windows from four ingress lanes, recognizes VXLAN-GPE and LISP-GPE overlays, looks up the inner destination in a map-cache, and sends each window on rewritten or unchanged. This document gives what you see at the ports and registers of every level, and is complete enough to verify the design from. The floorplan, clocking derivations and budgets are in the Taiko-OVP plan.
 
+The design described here is the ECO build, which adds one late change to the lane of the frozen design. Where an instance entry asks for it, a VXLAN-GPE window whose next protocol that instance does not permit is dropped instead of sent with status 3, and the lane counts the windows that it drops. The top and the map-cache are unchanged. Nothing else differs between the two builds. With bit 15 clear in every instance entry, the ECO build behaves exactly as the frozen design, except that a read of lane register 23 returns 0 where the frozen lane ends the command with error.
+
 Conventions
 -----------
 
@@ -107,16 +109,29 @@
 Egress
 ------
 
-Every window leaves as exactly eight beats, with ``out_last`` on the eighth, in the order in which the lane received it. ``out_meta``, ``out_length`` and ``out_status`` are constant over the eight beats of a window. While ``out_valid`` is 1 and ``out_ready`` is 0, the beat and these fields hold. While ``out_valid`` is 0, ``out_data``, ``out_last``, ``out_meta``, ``out_length`` and ``out_status`` carry no meaning, and the receiver must ignore them.
+Every window that is not dropped leaves as exactly eight beats, with ``out_last`` on the eighth, in the order in which the lane received it. ``out_meta``, ``out_length`` and ``out_status`` are constant over the eight beats of a window. While ``out_valid`` is 1 and ``out_ready`` is 0, the beat and these fields hold. While ``out_valid`` is 0, ``out_data``, ``out_last``, ``out_meta``, ``out_length`` and ``out_status`` carry no meaning, and the receiver must ignore them.
 
 A window that is rewritten (status 0) leaves as the new header of `Rewrite`_, with bytes from ``out_length`` to 127 zero. ``out_meta`` is the outgoing instance ID in bits [31:8] and the template's port class in bits [7:0].
 
 Any other window leaves byte for byte as it came in, with ``out_length`` of 128 and ``out_meta`` of 0.
 
+Dropped windows
+~~~~~~~~~~~~~~~
+
+A dropped window (see `Status codes`_) keeps its place in the lane's window order, but no beat of it leaves. It is removed at the egress head at the first ``clk`` edge at which its first beat could have been loaded into the output register, which is the first edge at which all of these hold:
+
+* the window ahead of it has had its last beat loaded into the output register, or has been removed, at an earlier edge,
+* its own status is known, which is from the 3rd edge after the edge that accepts its eighth beat, or the 4th after the edge that accepts its ``in_last`` if that beat came earlier,
+* the output register is free at this edge, because ``out_valid`` is 0, or because ``out_valid`` and ``out_ready`` are both 1 and the beat that it holds is taken.
+
+The removal can therefore fall while ``out_ready`` is 0, when the output register is empty. Nothing is loaded at the removal edge, so ``out_valid`` is 0 in the next cycle, and the next window loads its first beat at the following edge at the earliest. A run of dropped windows is removed at one window an edge. The removal frees the window's slot at that edge, as loading the last beat into the output register does for a window that leaves, and the window no longer counts against the four in flight.
+
+The windows behind a dropped one keep their order and their data. A dropped window holds the egress for one edge where a window that leaves holds it for eight, so the throughput under `Ingress`_ and every bound under `Latency`_ hold for the windows that leave.
+
 Latency
 -------
 
-Latency is counted from the edge at which a window's first beat is accepted to the first edge at which its first output beat is presented with ``out_valid`` at 1.
+Latency is counted from the edge at which a window's first beat is accepted to the first edge at which its first output beat is presented with ``out_valid`` at 1. A dropped window has no output beat and therefore no latency.
 
 .. list-table::
    :header-rows: 1
@@ -160,7 +175,7 @@
    * - overlay header
      - 8 bytes after the UDP header. Flags byte with I (bit 3, 0x08) and P (bit 2, 0x04) both 1, next protocol in byte 3, instance ID in bytes 4 to 6.
 
-An overlay header that ends beyond byte 127 cannot occur, because the longest outer header (two VLAN tags, IPv4 with 40 bytes of options) puts the instance ID in bytes 94 to 96 and the inner header at byte 98. VXLAN-GPE and LISP-GPE are handled alike once recognized. A window whose I or P flag is 0 (plain LISP, or LISP-GPE carrying locator status bits) leaves unchanged with status 1.
+An overlay header that ends beyond byte 127 cannot occur, because the longest outer header (two VLAN tags, IPv4 with 40 bytes of options) puts the instance ID in bytes 94 to 96 and the inner header at byte 98. A window is VXLAN-GPE when its destination port equals the VXLAN-GPE port register, whatever the LISP-GPE port register holds, and LISP-GPE when it equals the LISP-GPE port register alone. While both registers hold the same value, as they can while software swaps the two ports, a window to that port is therefore VXLAN-GPE. The two are handled alike once recognized, except that only a VXLAN-GPE window can be dropped. A window whose I or P flag is 0 (plain LISP, or LISP-GPE carrying locator status bits) leaves unchanged with status 1.
 
 Instance table
 --------------
@@ -182,11 +197,15 @@
      - permitted next protocols: bit 24 IPv4 (1), bit 25 IPv6 (2), bit 26 Ethernet (3)
    * - 23:16
      - flags, stored for software and not used by the lane
-   * - 15:0
+   * - 15
+     - drop not permitted, set to drop the VXLAN-GPE windows that this entry does not permit (see `Status codes`_)
+   * - 14:0
      - spare, written as zero
 
 The next protocol is permitted if it is 1, 2 or 3 and its bit is set. Any other value, including NSH and MPLS, gives status 3 (not permitted).
 
+Bit 15 was spare in the frozen design, which ignores it. A table written for the ECO build therefore loads unchanged into the frozen design, and one written for the frozen design, with its spare bits zero, drops nothing in the ECO build.
+
 Inner extraction and key
 ------------------------
 
@@ -288,6 +307,14 @@
 
 Code 7 is not used.
 
+A window is dropped instead of taking status 3 when all of these hold:
+
+* it is VXLAN-GPE, as set out under `Overlay recognition`_,
+* its instance hits, and the entry taken (way 0 if both ways hit) has bit 15 set,
+* it would otherwise take status 3, so its next protocol is any value but a permitted 1, 2 or 3.
+
+A dropped window takes no status and makes no lookup. No beat of it leaves (see `Dropped windows`_), and it is counted in lane register 23 and not in register 19. LISP-GPE windows, windows whose entry has bit 15 clear, and windows with any other status leave as the table above gives.
+
 Map-cache
 ---------
 
@@ -408,7 +435,7 @@
      - registers
    * - lane
      - 0 instance way 0, 1 instance way 1 (64 bits, STAGE0 and STAGE1), 2 template (128 bits, STAGE0 to STAGE3)
-     - 0 VXLAN-GPE UDP port, 1 LISP-GPE UDP port (bits [15:0] from STAGE0[15:0], read and write, and READ0[31:16] reads 0); 16 to 22 windows sent with status 0 to 6 (read)
+     - 0 VXLAN-GPE UDP port, 1 LISP-GPE UDP port (bits [15:0] from STAGE0[15:0], read and write, and READ0[31:16] reads 0); 16 to 22 windows sent with status 0 to 6, 23 windows dropped (read)
    * - map-cache
      - 0 to 3, way 0 to 3 (256 bits, STAGE0 to STAGE7)
      - 16 lookups, 17 hits (read)
@@ -418,7 +445,9 @@
 
 The top's node has no tables, so it decodes STAGE0 alone. Its STAGE1 to STAGE7 behave as addresses that it does not decode, except that while the node is busy, a write to them comes back with ``ack`` at 0, as one to STAGE0 does.
 
-A lane counts a window by its status when its last beat leaves. The top counts a window at its west pins when a beat with ``in_last`` is accepted, and at its east pins when a beat with ``out_last`` leaves. The map-cache counts a lookup when its response leaves, and a hit when that response hits. Counters are 32 bits, run on ``clk``, wrap, and return to 0 on ``rst_n``. A read copies the whole count in one ``clk`` cycle, so a count read over the ring is never torn.
+A lane counts a window by its status when its last beat leaves. It counts a dropped window once in register 23, in the cycle in which the window is removed, and never by status. The top counts a window at its west pins when a beat with ``in_last`` is accepted, and at its east pins when a beat with ``out_last`` leaves. A window that a lane drops is counted at the west pins only, so once every accepted window has left or been dropped, the top's register 16+i less its register 20+i, modulo 2^32, equals register 23 of lane *i*. The map-cache counts a lookup when its response leaves, and a hit when that response hits. Counters are 32 bits, run on ``clk``, wrap, and return to 0 on ``rst_n``. A read copies the whole count in one ``clk`` cycle, so a count read over the ring is never torn.
+
+You read register 23 as registers 16 to 22 are read, with a read register command of index 23 that returns the count in READ0. Note that register 23 can count at consecutive edges, when a run of dropped windows is removed, while a status counter sees a window at most every eight cycles. It must therefore take a whole 32-bit increment at every edge, with no carry held over to a later cycle. A clock gate on it must be open while ``rst_n`` is in effect, because the count must return to 0 even when no window is dropped around the reset.
 
 A command that names an unknown opcode, table or register, or writes a read-only register, ends with done and error set and changes nothing.
 
@@ -444,7 +473,21 @@
    * - a table write and a lookup on one entry
      - Accesses are served one a cycle. A lookup served before the write returns the whole old entry, and one served after it the whole new entry. A lane's instance or template read in the same cycle as a write takes precedence and sees the old entry.
    * - a lane's window parsed while an overlay port register changes
-     - The window uses either the old or the new port value, never a mix.
+     - The window uses either the old or the new port value, never a mix, and the same value for its recognition and for its drop.
+   * - a table write of an instance entry and a window's instance read of it
+     - The window uses the whole entry that its own read returned, old or new, so bit 15 and the permitted next protocols that decide its drop come from one entry, as every other field does.
+   * - a dropped window behind a window stalled on ``out_ready``
+     - The stalled window holds the egress head, so the dropped window waits. It is removed at the edge at which the stalled window's last beat is taken, or at the edge from which its own status is known if that is later. Dropped windows queued behind it whose status is known follow at one window an edge, with ``out_valid`` at 0 whatever ``out_ready`` is.
+   * - a read of register 23 in the cycle in which a drop is counted
+     - It returns the count before or after that drop, never a mix.
+   * - ``rst_n`` in mid-traffic, with dropped windows in flight
+     - They are lost, and register 23 returns to 0, as set out under `Resets`_.
+   * - ``ring_rst_n`` in mid-traffic, with dropped windows in flight
+     - Windows are dropped and counted as usual, and register 23 keeps its count. A read of it in flight is lost with its command, as set out under `Resets`_.
+   * - a window accepted at the first edge after the table clear
+     - It is parsed with the ports at 4790 and 4341 and the cleared table, unless a command has written a port or an entry since. With every entry cleared its instance misses, so it takes status 2 and is not dropped. Register 23 reads 0 until a window is dropped.
+   * - a read of register 23 sent in the first ``ring_clk`` cycle after ``ring_rst_n`` rises
+     - The word is lost, as every ring word taken at the 1st or 2nd ``ring_clk`` edge after the rise. A read sent after the master's wait returns the count, which ``ring_rst_n`` leaves as it was.
    * - two lanes with one key
      - Both are answered from the same entry, in a free order.
    * - a table command during the table clear
@@ -492,8 +535,8 @@
 ``rst_n``
 ~~~~~~~~~
 
-* From the 4th ``clk`` edge after ``rst_n`` falls, ``in_ready`` and ``lookup_req_ready`` are 0, ``out_valid`` and ``lookup_rsp_valid`` are 0, and every window in flight is lost. A window that was leaving ends without ``out_last``.
-* After the 4th edge after ``rst_n`` rises, each lane and the map-cache write zero to every table entry, one address a cycle for 256 cycles. ``in_ready`` and ``lookup_req_ready`` stay 0 until the clear ends, and rise by the 270th edge after ``rst_n`` rises. The overlay port registers return to 4790 and 4341, and every counter to 0.
+* From the 4th ``clk`` edge after ``rst_n`` falls, ``in_ready`` and ``lookup_req_ready`` are 0, ``out_valid`` and ``lookup_rsp_valid`` are 0, and every window in flight is lost. A window that was leaving ends without ``out_last``. A dropped window not yet removed is lost with the others and not counted.
+* After the 4th edge after ``rst_n`` rises, each lane and the map-cache write zero to every table entry, one address a cycle for 256 cycles. ``in_ready`` and ``lookup_req_ready`` stay 0 until the clear ends, and rise by the 270th edge after ``rst_n`` rises. The overlay port registers return to 4790 and 4341, and every counter to 0, lane register 23 included.
 * The first beat accepted after the clear is beat 0 of a new window. The upstream pipeline shares ``rst_n`` and restarts at a window boundary.
 * At the top, ``in_ready`` follows the ingress staging, which can take up to four beats of a lane before the lane ends its clear. Those beats wait in the staging.
 * On the ring side, ring words are served as usual unless ``ring_rst_n`` is in effect too, and register reads return the ring side's copies. A table command ends by the ``ring_clk`` edge at which the node takes its COMMAND write, counted from the change of ``rst_n``:
