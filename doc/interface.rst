Interface of sbvh_builder
=========================

The builder is a single-clock block. Every port is timed against the
rising edge of ``core_clk``. This page gives everything that you can see at
the ports, the packet formats, the AXI transactions that the builder makes,
reset, and the outcome of every error and every conflict. It is complete
enough to write a testbench from.

Ports
-----

============================ ===== ========= =====================================================
Port                         Dir   Width     Function
============================ ===== ========= =====================================================
``core_clk``                 in    1         clock, 900 ps in functional mode, 10 ns in scan shift
``rst_n``                    in    1         builder reset, active low, asynchronous at the pin
``por_n``                    in    1         power-on reset, active low, asynchronous at the pin
``cmd_valid``                in    1         command beat valid
``cmd_ready``                out   1         command beat accepted
``cmd_data``                 in    128       command beat
``res_valid``                out   1         result beat valid
``res_ready``                in    1         result beat accepted
``res_data``                 out   128       result beat
``m_axi_aw*``                out   AXI4      write address channel (``awid[3:0]``, ``awaddr[39:0]``,
                                             ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``,
                                             ``awlock``, ``awcache[3:0]``, ``awprot[2:0]``,
                                             ``awqos[3:0]``, ``awvalid``; ``awready`` is an input)
``m_axi_w*``                 out   AXI4      write data (``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``,
                                             ``wvalid``; ``wready`` is an input)
``m_axi_b*``                 in    AXI4      write response (``bid[3:0]``, ``bresp[1:0]``, ``bvalid``;
                                             ``bready`` is an output)
``m_axi_ar*``                out   AXI4      read address, the same fields as AW with ``ar``
``m_axi_r*``                 in    AXI4      read data (``rid[3:0]``, ``rdata[255:0]``, ``rresp[1:0]``,
                                             ``rlast``, ``rvalid``; ``rready`` is an output)
``scan_en``                  in    1         scan shift enable, 0 in functional mode
``scan_in``                  in    16        scan chain inputs
``scan_out``                 out   16        scan chain outputs, tied low in the RTL
============================ ===== ========= =====================================================

Every output comes straight from a flop. Every data and valid input goes
straight into a flop. ``cmd_ready``, ``m_axi_rready`` and ``m_axi_bready``
come from flops and never depend on a valid in the same cycle. The four
ready inputs of the channels that the builder sends on (``m_axi_arready``,
``m_axi_awready``, ``m_axi_wready`` and ``res_ready``) load the output
register of their own channel in the same cycle, so a beat is taken in the
cycle in which valid and ready are both high, as the AXI and valid/ready
rules require.

Command port
------------

A transfer takes place on a rising edge at which ``cmd_valid`` and
``cmd_ready`` are both high. The beat type is ``cmd_data[127:124]``. Bits
that the tables below do not name are reserved, must be zero, and are
ignored.

Configuration beat (type 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

========== ========================== =============== ==============================================
Bits       Field                      Value at reset  Meaning
========== ========================== =============== ==============================================
[15:0]     ``trav_cost``              256             SAH cost of a traversal step, unsigned
[31:16]    ``isect_cost``             256             SAH cost of an intersection, unsigned
[47:32]    ``overlap_threshold``      655             object split overlap, in 1/65536 of the node's
                                                      surface area, above which a spatial split may
                                                      be taken
[71:48]    ``dup_budget``             0               references that spatial splits may duplicate
========== ========================== =============== ==============================================

A configuration beat can arrive at any time, also between the beats of a
node descriptor, and never breaks a descriptor. It is held as pending and
takes effect when the first descriptor completed after it starts, even if
it arrived between that descriptor's beats. It never applies to a node in
flight or to a descriptor already queued. A later configuration beat
replaces a pending one. When it takes effect, the remaining duplicate
budget is set to ``dup_budget``.

Node descriptor (types 2 to 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A node descriptor is four beats, of types 2, 3, 4 and 5 in that order.

==== ========== ======================= ============================================================
Type Bits       Field                   Meaning
==== ========== ======================= ============================================================
2    [95:0]     ``node_min``            FP32 minimum corner, x in [31:0], y in [63:32], z in [95:64]
2    [119:96]   ``tag``                 node tag, returned in every result beat
3    [95:0]     ``node_max``            FP32 maximum corner, packed as ``node_min``
4    [39:0]     ``ref_addr``            byte address of the reference list, 32-byte aligned
4    [63:40]    ``ref_count``           number of references
4    [103:64]   ``vtx_base``            byte address of triangle 0, 4-byte aligned
5    [39:0]     ``left_addr``           byte address of the left child list, 32-byte aligned
5    [79:40]    ``right_addr``          byte address of the right child list, 32-byte aligned
==== ========== ======================= ============================================================

A type 2 beat always starts a new descriptor and drops a partial one. A
beat of type 3, 4 or 5 that does not follow the beat before it in this
order, and a beat of any other type, is accepted and dropped, and it also
drops the partial descriptor. A configuration beat never drops it. A complete
descriptor is queued. The builder holds one queued descriptor besides the
node in flight. ``cmd_ready`` is low from the second edge after the beat
that completes a descriptor until the builder takes that descriptor, so a
beat at the edge in between is still taken, and it is handled as any
other.

Memory formats
--------------

A reference is one 256-bit word, and a child reference has the same format.

========== =========================================================
Bits       Field
========== =========================================================
[31:0]     triangle index
[63:32]    flags, copied unchanged to every child reference
[95:64]    FP32 minimum x
[127:96]   FP32 minimum y
[159:128]  FP32 minimum z
[191:160]  FP32 maximum x
[223:192]  FP32 maximum y
[255:224]  FP32 maximum z
========== =========================================================

Triangle ``i`` is nine FP32 words at byte address ``vtx_base + 36 * i``
(modulo 2^40): vertex 0 x, y, z, vertex 1 x, y, z, vertex 2 x, y, z, each
word little endian. Reference ``j`` of the list is at ``ref_addr + 32 * j``.
Child references are written to ``left_addr + 32 * j`` and
``right_addr + 32 * j``, and each child list keeps the order of the parent's
reference list.

Result port
-----------

A transfer takes place on a rising edge at which ``res_valid`` and
``res_ready`` are both high. Every node that starts returns exactly six
beats, unless a reset abandons it, in this order: one decision beat, then
the children beat and four bounds beats. The decision beat is sent as soon
as the decision is made, and the other five after the last write response
of the node. Bits of a result beat that the tables do not name are zero.

Decision beat (type 8)
~~~~~~~~~~~~~~~~~~~~~~

=========== ================ =================================================================
Bits        Field            Meaning
=========== ================ =================================================================
[127:124]   type             8
[123:120]   ``status``       status code, see below
[119:96]    ``tag``          node tag
[95:94]     ``axis``         split axis, 0 = x, 1 = y, 2 = z
[93:91]     ``plane``        split plane, 1 to 7
[90]        ``spatial``      1 for a spatial split, 0 for an object split
[89]        ``leaf``         1 when the SAH prefers a leaf (status 1)
[88:73]     ``left_est``     left child count that the bins give
[72:57]     ``right_est``    right child count that the bins give
[56:16]     ``cost``         cost of the chosen candidate in the units of the specification
=========== ================ =================================================================

For a status other than 0 the fields ``axis`` to ``cost`` are zero, except
``leaf``, which is 1 for status 1.

Children and bounds beats (types 9 to 13)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==== =========== ====================================================================
Type Bits        Field
==== =========== ====================================================================
9    [123:120]   ``status``
9    [119:96]    ``tag``
9    [87:64]     ``left_count``, references written to the left list
9    [63:40]     ``right_count``, references written to the right list
9    [39:16]     ``duplicates``, straddlers written to both lists
10   [95:0]      FP32 minimum corner of the left child, packed as ``node_min``
11   [95:0]      FP32 maximum corner of the left child
12   [95:0]      FP32 minimum corner of the right child
13   [95:0]      FP32 maximum corner of the right child
==== =========== ====================================================================

Beats 10 to 13 carry the tag in [119:96] too. The children beat carries
the decision's status, or 7 or 8 when the partition pass ends on an error
(7 when both occur). The bounds of an empty child are +Inf for the minimum
and -Inf for the maximum. For a status other than 0 the counts are zero
and the bounds are those of an empty child.

Status codes
~~~~~~~~~~~~

==== =============== ========================================================= ========================
Code Name            Cause                                                     Memory
==== =============== ========================================================= ========================
0    ``OK``          the node was split                                        both child lists written
1    ``LEAF``        the best split costs as much as a leaf or more            nothing written
2    ``NO_SPLIT``    no candidate has references on both sides                 nothing written
3    ``EMPTY``       ``ref_count`` is 0                                        nothing read or written
4    ``DEGENERATE``  a node bound is Inf or NaN, or minimum above maximum in   nothing read or written
                     the FP32 order of the specification (+0 is above -0)
5    ``OVERFLOW``    ``ref_count`` above 65535                                 nothing read or written
6    ``ALIGN``       ``ref_addr``, ``left_addr`` or ``right_addr`` not 32-byte nothing read or written
                     aligned, or ``vtx_base`` not 4-byte aligned
7    ``READ_ERROR``  a read response was SLVERR or DECERR                      undefined past the last
                                                                               write before the error
8    ``WRITE_ERROR`` a write response was SLVERR or DECERR                     undefined
==== =============== ========================================================= ========================

Statuses 3 to 6 are found when the descriptor starts, and when several
apply the lowest code is reported. The decision beat and
the five other beats then follow at once. A read error during the binning
pass ends the node in the same way, after every outstanding read has
returned. A read error during the second pass of a large node, and a write
error, are reported in the children beat, after every outstanding
transaction has completed. The builder then accepts the next descriptor.

AXI use
-------

Every read has ``arid`` 0 and every write ``awid`` 0, so responses return in
order. Every burst is INCR with 32-byte beats (``axsize`` 5), ``axcache``
4'b0011, ``axprot`` 0, ``axlock`` 0 and ``axqos`` 0. No burst crosses a 4 KB
boundary.

========================== ===================== ====================================================
Transaction                Length                Address
========================== ===================== ====================================================
reference list read        1 to 16 beats         the next unread references, split at 4 KB
triangle gather            2 beats               ``(vtx_base + 36 * i)`` rounded down to 32 bytes;
                                                 two 1-beat reads when the beats lie in different
                                                 4 KB pages
child list write           1 to 16 beats         the next child references of one list, split at
                                                 4 KB; ``wstrb`` all ones
========================== ===================== ====================================================

At most 64 read bursts and 8 write bursts are outstanding. A read is issued
only when the buffers have room for its data, so ``m_axi_rready`` stays
high in normal operation. The builder issues the AW of a burst before its
first W beat. A node of up to 512 references is read completely during the
binning pass, before the first write of that node, so child lists may
overlap the reference list. A node of more than 512 references reads its
reference list again during the partition pass, while child references
are written. Its child lists must not overlap its reference list, or the
result is undefined.

Reset
-----

``por_n`` is the power-on reset and ``rst_n`` the builder reset. Both are
asynchronous at the pins and pass a two-flop synchronizer and one reset
flop per unit, so the ports answer a reset some edges after the pin falls.
Below, E0 is the first rising edge of ``core_clk`` with ``scan_en`` low that
samples the reset pin low, and E1, E2 and E3 are the edges after it. Each
pin counts its own E0. When both fall, the ports answer the earlier one as
a builder reset, except that the seven handshake outputs of the power-on
reset (below) fall with ``por_n`` itself. A pin that falls within the
synchronizer's setup window may be sampled at that edge or at the next one,
so hold a reset pin low for at least two clock periods.

Builder reset
~~~~~~~~~~~~~

``rst_n`` resets the builder's logic but not its AXI port registers or its
outstanding counts, because the L2 crossbar is not reset with the builder.
Keep the crossbar port that serves the builder out of ``rst_n``: it must
complete every burst that the builder has presented, or the drain below
never ends. The ports answer ``rst_n`` by edge as follows.

============ ===============================================================
Edge         What the ports do
============ ===============================================================
E0, E1       Every port works as normal, because the builder has not yet
             seen the reset.
E2           The last edge at which a command or a result beat can
             transfer. ``cmd_ready`` and ``res_valid`` are low after E2.
E3           The units are cleared. From E3 on no command or result beat
             transfers, and no AR or AW burst is presented for the first
             time, until ``cmd_ready`` has risen again. A W beat first
             presented after E3 or later carries ``wstrb`` 0.
============ ===============================================================

A beat that the builder has presented on AR, AW or W stays presented, with
its payload and strobes, until it is taken, and the AXI side of the reset
then takes its course:

* an AR or AW burst first presented after E0, E1 or E2 is an ordinary burst
  and stays presented until it is accepted,
* every write burst whose AW has been presented is completed with its
  remaining W beats,
* every R and B beat that is outstanding is accepted and discarded,
* ``cmd_ready`` rises once the AXI ports are idle, as given under Release.

The result port is not drained. A result beat that is still presented
after E2 is withdrawn, so drop a beat that you have not taken by E2. Beats
taken at E0, E1 or E2 are correct beats of their node, and a node whose six
beats have all been taken by E2 is complete. Every other node is abandoned,
so discard the partial result of each node that was in flight or queued.
The child lists of an abandoned node are undefined, and so is its
reference list where a child list overlaps it. Restore the reference list
before you send such a node again.

A command beat taken at E0, E1 or E2 is discarded by the reset, together
with the queued descriptor, a partial descriptor and a pending
configuration. None of them starts a node, and none produces a result
beat. The reset also returns the configuration and the remaining duplicate
budget to their values at reset (Configuration beat), so send the
configuration again after every reset.

Power-on reset
~~~~~~~~~~~~~~

While ``por_n`` is low every register of the builder, the AXI port
registers and the outstanding counts included, is reset, and the seven
handshake outputs are held low at the pins:

============================== =============================================
Output                         While ``por_n`` is low
============================== =============================================
``m_axi_arvalid``              0
``m_axi_awvalid``              0
``m_axi_wvalid``               0
``m_axi_rready``               0
``m_axi_bready``               0
``cmd_ready``                  0
``res_valid``                  0
============================== =============================================

Each of these outputs is its register ANDed with ``por_n`` at the pin, so
it falls as soon as ``por_n`` falls, with no clock edge, and stays low from
the first instant of power-up whatever the registers hold. No port can
therefore accept or present a transfer while ``por_n`` is low, at power-up,
after a scan shift or in mid-traffic. The other outputs, the AXI payloads
and ``res_data`` among them, are undefined until the registers are cleared
(``res_data`` at E2 and the AXI payloads at E3), which no valid qualifies.

``por_n`` also holds the builder reset, so the units are cleared at E3 as
above. When ``por_n`` rises every gated register is already 0, because the
logic has been in reset for at least four edges by then, so the seven
outputs do not change at the rise. They follow their registers from the
first edge after it.

Hold ``por_n`` low for at least four rising edges (E0 to E3) after
power-up, and again after every scan shift, because shifting leaves
arbitrary values in the outstanding counts that only ``por_n`` clears.
Shift edges do not count, because the synchronizer's own flops shift with
the chains. A shorter pulse can leave a gated register at 1 when ``por_n``
rises, and its output then rises with ``por_n``.

A ``por_n`` fall abandons every transaction in flight. A valid that was
presented falls without its handshake, which AXI4 allows only in reset, and
the outstanding counts are cleared, so R or B beats that arrive after the
release would be taken for new ones. If you assert ``por_n`` while the
builder may have AXI transactions outstanding, reset the crossbar port that
serves it with ``por_n``, and take ``cmd_valid`` low at the scheduler at
the same instant. A descriptor that was partly sent, or queued, is
discarded with its configuration, so send it again from its first beat.
At power-up and after a scan shift with ``por_n`` held low, the neighbours
need not be held in reset.

``por_n`` must be free of glitches. A pulse too short for the synchronizer
to sample can still hold a valid low across the neighbour's sampling edge
while the builder takes a ready as a transfer, and that beat is then lost
without a reset.

While ``scan_en`` is high the chains shift through the port registers, and
with ``por_n`` high the seven outputs follow them. Hold ``por_n`` low
through the shift if the crossbar and the scheduler are not in test mode
themselves. The shift is not disturbed, because the scan flops take their
scan input while ``scan_en`` is high.

Release
~~~~~~~

When ``rst_n`` and ``por_n`` are sampled high at rising edge 1 and the
builder is owed no R or B beat, ``cmd_ready`` is first high after rising
edge 4, so the first command beat can be taken at rising edge 5. When it
is owed beats, for the bursts presented up to E2 and the write bursts that
they complete, ``cmd_ready`` is first high after edge X + 3, where X is the
edge that takes the last R or B beat that it is owed (an R beat taken at
edge 2 counts as taken at edge 1), if that is later, so the first command
beat can then be taken at edge X + 4. The builder only waits for responses
that it is owed, at most 64 read bursts of up to 16 beats and 8 write
bursts with their remaining W beats, so with an
L2 read latency of ``L`` cycles and every ready high the longest drain is
``L`` plus 1,024 R beats and 128 W beats, about ``L`` + 1,160 cycles, and
``cmd_ready`` follows 4 cycles later.

Decision latency
----------------

The split decision beat is presented (``res_valid`` high with the decision
beat) at most 16 cycles after the node's last bin update, when the result
port has taken every earlier beat by then. A decision beat that waits behind
earlier beats held by ``res_ready`` is presented as soon as they are taken. For a reference
that straddles no bin plane on any axis, fetched while the binning pipeline
is idle, its bin update takes place ``BIN_DEPTH`` = 16 cycles after the
rising edge at which the second R beat of its triangle is taken. The
decision latency of a node whose last reference is of this kind is therefore
the number of cycles from that edge to the first edge with the decision
beat valid, less 16.

Ordering and conflicts
----------------------

* A configuration beat during a node applies to the first descriptor
  completed after it, never to one already queued.
* Two accesses to one buffer bank in one cycle: a write from the AXI read
  data always goes ahead, and the read waits a cycle. This is not visible
  at the ports except as latency.
* Child lists overlapping the reference list: allowed for nodes of up to 512
  references, undefined above.
* Left and right child lists that overlap each other: the order of the
  writes to a shared address is free.
* A descriptor queued while a node is in flight starts after the node's
  children beat has been sent, once at most two result beats wait to be
  taken.

Scan
----

In scan shift mode ``scan_en`` is 1 and ``core_clk`` runs at 100 MHz. The
16 chains run from ``scan_in[i]`` to ``scan_out[i]``, are balanced to within
one flop, and invert, because the scan flops have only an inverted output.
