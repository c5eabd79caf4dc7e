Protocol models
===============

The fill, write, unmap and replay rules of Fillet-CTA are checked in Murphi
before the RTL of the lookup pipeline, index control and fill units is
written. Two models cover the block itself, and a third covers the APB
clock-domain bridge:

* ``model/protocol/carveout.m`` holds the messages between the block and the
  carve-out, with index entry writes, line fills, evictions, zero-line writes
  and out-of-order responses.
* ``model/protocol/pipeline.m`` holds the lookup pipeline cycle by cycle,
  from RQ to RS, with its tables.
* ``model/protocol/register_bridge.m`` holds the four-phase request and
  acknowledge handshake between pclk and clk, with both resets and the
  minimum width of a core reset.

Each model runs at the smallest size at which requests collide. The rules
that the models settled are part of the specification and are listed below.

Running the models
------------------

You run the three models from the top of the checkout::

    make model

The target generates the verifier with rumur (Debian package ``rumur``),
compiles it with ``-O2 -mcx16`` and runs it with two threads. Logs go to
``build/model``. The target fails when any model finds an error, when a
verifier cannot be built, or when a run exceeds five minutes.

Every rule that the models changed can be put back as first specified, so
that you can see the counterexample again::

    make model MODEL_RULE=3

``MODEL_RULE`` takes the numbers in the counterexample table. Only the model
that holds that rule runs, and it must fail. ``MODEL_DRAIN=true`` adds the
liveness check (every state can reach an idle block), which multiplies the
run time. ``make model-bridge`` runs the register bridge model alone.

Carve-out message model
-----------------------

The carve-out model covers index fills, strobed index entry writes of maps
and unmaps, line fills, evictions through the evict buffer, and the
zero-line writes of an unmap. The frame-buffer controller performs each read
at any time between its request and its response, and completes reads and
writes in any order. A write takes effect in the carve-out when it is
acknowledged. The L2 issues lookups and updates, and the MMU issues maps and
unmaps of any page at any time, within the specification's trust rules.

=========================== =====================================
item                        size
=========================== =====================================
pages, groups               2, 2 (symmetric)
lines per group             1
index cache                 1 way shared by both pages
line cache                  1 line
pending-write buffer        1 entry
fill table                  2 entries (read IDs)
write IDs                   2
L2 operations in flight     2
sector state                0 or 1
=========================== =====================================

The model checks that every group is free, owned by one page or being freed,
exactly once; that no group is owned by two pages; that every lookup sees the
latest mapping and returns the latest states, with uncompressed states for an
unmapped page; that operations on one line complete in order; that a free
group reads as uncompressed in the carve-out and is not cached; that the
carve-out index equals the latest mapping once its writes are acknowledged;
and that a response arrives only in a state that expects it.

It leaves out the timing of the pipeline, more than one way per set, the
16 lines of a group (one line stands for them, and the 16 zero-line writes
that share one ID are one write), quotas, core reset, and the strobe
layout of an index word. A pending-write buffer of two entries made the run
exceed five minutes (11.3 million states in 264 seconds), so the model uses
one. The counterexamples for rules 1 and 6 were also found with two entries.

Pipeline model
--------------

The pipeline model advances RQ, IX, LA, TG, XB and RS once per rule firing.
In each cycle the L2 may present a request, the L2 may accept a response,
the allocator may pop a map, fill data may arrive and the map's carve-out
write may be acknowledged. RQ arbitrates in the order fill return, replay,
map write, L2 request. The model holds the pending-write buffer, the index
entry of one page with its valid and dirty state, a line cache of one way
with its data bank, the bank's write buffer, one fill-table entry, one late
slot, the shared waiting pool and the response queue.

=========================== =====================================
item                        size
=========================== =====================================
lines                       2, competing for one cache way
sectors per line            2
waiting pool                2 slots
fill table                  1 entry
late slots                  1
write buffer                1 entry
response queue              2 entries
pages                       1, mapped once during the run
=========================== =====================================

The model checks that nothing stalls after RQ (the waiting pool, write buffer
and response queue always have room), that every lookup sees the latest
mapping and returns the states of every update admitted before it, that the
write buffer never drains into a replaced line, and that the cache and
carve-out hold the latest states when the block is idle. Deadlock is checked
by rumur in every run, and ``MODEL_DRAIN=true`` adds the liveness check.

It leaves out unmaps, index fills and index replacement (the carve-out model
covers them), carve-out reordering, more than one bank, and the crossbar
timing. Every operation in the model is answered, updates included.

An update is admitted when the write-buffer entry and the updates in IX, LA
and TG, less the drain that is certain before it reaches TG, leave the buffer
room. That drain happens in the admission cycle unless LA is busy, and
otherwise in the next one unless IX is busy. With two pool slots and two
response slots, at most two operations are between IX and TG. A rule that
also counted a drain blocked by LA and IX would therefore pass as well. A run
with four of each was cut off at five minutes without a result.

Register bridge model
---------------------

The register bridge model steps pclk and clk edges independently, with
two-stage synchronizers in both directions, and allows one core reset and one
APB reset at any point. The APB side ends a waiting access with PSLVERR when
its synchronized copy of the core reset is asserted, as the RTL does, and an
APB reset sets that copy to asserted, its reset value in the RTL. It
checks that an access that ends without PSLVERR was performed exactly once,
that no access is performed twice, and that every access ends. The settled
rules 5, 12, 13 and 14 below come from it.

The model is untimed except for two rules of the specification. A core reset
lasts at least three pclk edges, which is what rst_n held low for four pclk
cycles guarantees when the synchronizer loses the first edge to metastability.
With two edges the model fails. The four pclk cycles that the APB side waits
after its own reset are stated as both sides of the handshake being low and
the core reset synchronizer being refilled. clk edges are otherwise
unconstrained against pclk edges, so the model also covers clk periods longer
than the pclk period. It leaves out metastability other than the lost edge,
the held request and response fields, and the register file.

Rules settled by the models
---------------------------

Index and pending-write buffer:

* A map's pending entry leaves when its entry is written into the index cache
  and its carve-out write is issued. The dirty way then answers for it until
  the acknowledgement.
* An unmap's pending entry, of a cached page or not, leaves only when its
  carve-out write is acknowledged.
* A map's cache write is dropped when a younger map or unmap of the same page
  is in the buffer.
* A way is dirty while any map or unmap of its page has a carve-out write
  that is unacknowledged or not yet issued. A dirty way is never replaced, and
  a map or index fill that finds every way of the set dirty waits.
* At most one carve-out write to an index entry is unacknowledged, and the
  writes of one page are issued in the order of their pending entries.
* An index fill that is outstanding when a map or unmap of its page is
  accepted takes that operation's value in place of the carve-out data.
* An index fill always installs its entry, including an unmapped one. The
  way's valid bit in flip-flops marks a hit, and the entry's own valid bit
  says whether the page is mapped, so that the operations waiting for the
  fill replay as hits.
* An unmap checks the group that it brings against the youngest pending
  entry of the page, or else against the cached entry.
* An operation on a page with an index fill outstanding waits for that fill,
  even when the pending buffer matches, to keep the order per line.

Lines, fills and unmaps:

* The evict buffer never answers a lookup. A line fill waits until the
  eviction of the same line is acknowledged, and operations on the line wait
  for the fill.
* An unmap drops the group's cached lines and marks every fill of the
  group's lines to be discarded. It issues the zero-line writes only when no
  eviction of the group's lines is unacknowledged and every fill of them has
  returned, and it pushes the group when the zero-line writes are
  acknowledged.
* An operation whose line fill was discarded completes as an access to an
  unmapped page (uncompressed states, update dropped). An operation on a
  page never lands in the group of an earlier mapping, and may land in a
  later one when it replays after a remap.
* A line installed by a fill is not replaced until every operation that
  waited for it has replayed.

Pipeline:

* An L2 request is admitted at RQ only when the waiting pool has a free slot
  for it and for every operation in IX to TG, the response queue has an entry
  for it and for every operation in IX to RS, and, for an update, the write
  buffer of the slices selected by access[4:3] has an entry for it and for
  every update in IX to TG.
* A replay is admitted by the same rule, and counts its own pool slot as
  free.
* An operation is ordered at its RQ cycle. The pending-buffer match in RQ
  includes an entry made in the same cycle.
* LA takes a line's states from the update merging in TG in the same cycle,
  else from the write buffer, else from the bank.
* An eviction takes the victim's states from the write buffer, including a
  merge made in the same cycle, and frees that entry.
* A fill-table entry frees when its install is sent, and a late slot takes
  over its line. The install waits for a free late slot. The late slot stays
  until every operation that waited for the fill has replayed. An operation
  on its line that reaches TG in the meantime joins the pool and replays
  behind the waiters. When the entry frees, it is issued for the line of the
  oldest operation that still waits for a fill.
* Replays go in pool order, and only operations released by a returned fill
  replay.

Register bridge:

* After core reset, the clk side ignores its request synchronizer until it
  has been refilled (two clk edges), and then answers a request that is
  already high with an error acknowledge without performing it.
* An access made while the synchronized core reset is asserted ends at once
  with PSLVERR.
* After an APB reset, the APB side raises no request for four pclk cycles,
  until both the request and the acknowledge are low.
* A core reset holds rst_n low for at least four pclk cycles. The APB side
  then ends or completes the access in flight and drops its request before
  the core side leaves reset, so the core side never sees a request from
  before the reset and no acknowledge from before it reaches a later access.
  The request and acknowledge need no tag.

Results
-------

Runs of ``make model`` with two threads:

================ ============= ============= ========== ===============
model            states        rules fired   time (s)   result
================ ============= ============= ========== ===============
carveout         2,546,105     10,145,103    44         no error
pipeline         527,072       11,422,558    30         no error
register_bridge  1,377         3,466         0          no error
================ ============= ============= ========== ===============

With ``MODEL_DRAIN=true`` the pipeline model also passes the liveness
check, in 160 seconds for the same 527,072 states. The liveness check of the carve-out model did not finish within five
minutes and is not run.

Counterexamples
---------------

Each counterexample below was found with the rule as first specified
(``MODEL_RULE`` gives the number) and passes with the settled rule. The
scenario below each is the directed test for the top-level testbench, at the
block's ports. The frame-buffer model of the testbench must be able to hold
any read or write response and release them in a chosen order. The state
counts in the table vary slightly from run to run, because the verifier
explores with two threads.

==== ================== ================================================ =========
rule model              failing check                                    states
==== ================== ================================================ =========
1    carveout           index way holds a stale mapping                  7,921
2    carveout           a free group is cached with old states           1,958
3    carveout           order per line                                   115,362
6    carveout           index way holds a stale mapping                  10,266
4    pipeline           response queue full after RQ                     204,542
7    pipeline           waiting pool full after RQ                       4,236
8    pipeline           lookup sees the previous mapping                 128
9    pipeline           lookup misses the states of an update            29,410
11   pipeline           deadlock with the pool full of replays           3,672
5    register_bridge    deadlock, PREADY never rises                     776
12   register_bridge    access completed without being performed         939
13   register_bridge    access completed without being performed         618
14   register_bridge    access completed without being performed         1,220
==== ================== ================================================ =========

Rules 13 and 14 were found with a core reset of any length, so
``MODEL_RULE=13`` or ``14`` also drops the minimum width of a core reset.
With ``MODEL_RULE=5`` some runs stop at an access completed without being
performed instead of the deadlock. An access that starts while the APB side
still reads the core as in reset is then performed by the core side, ended
with PSLVERR by the APB side, and its acknowledge completes the next access.

**Rule 1, unmap leaves the pending buffer at its cache write.** A lookup of
page P misses the index and starts an index fill. P is mapped to G, the
entry is written into the cache, and P is unmapped, which clears the way. The
map's write is acknowledged and the unmap's write is issued, so the unmap's
entry leaves. The lookup replays, misses, and a new index fill reads the
carve-out before the unmap's write lands, so P maps to G again.
Test: map P, look up P until it hits, unmap P while holding the write
response of the unmap, then look up P. Every lookup after the unmap returns
uncompressed states, and the read channel carries no index read of P that
returns before the unmap's write response is released.

**Rule 2, zeroing does not wait for the group's fills and evictions.** P
maps to G, a lookup of P misses its line and issues a line fill, and P is
unmapped. The zero-line write is acknowledged and G is pushed, and then the
fill returns and installs G's old line in the cache. With a dirty line of G
evicted before the unmap, the eviction lands after the zero-line write in the
same way.
Test: write states to P's lines, force eviction of one of them by touching
other lines, unmap P while holding that eviction's write response and one
line fill of G, release the zero-line writes first, then the rest. Map Q,
which gets G, and check that every lookup of Q returns uncompressed states
and that no zero-line write was issued before the held responses.

**Rule 3, the evict buffer answers lookups.** A dirty line L of P is
evicted. An update of L misses and waits for the fill, which waits for the
eviction's acknowledgement. A lookup of L is then answered from the evict
buffer without the update's states, ahead of the older update.
Test: make line L dirty, evict it while holding its write response, send an
update of L and then a lookup of L, release the response. The lookup returns
the update's states.

**Rule 6, an index fill is not overridden by a later map or unmap.** A lookup
of P starts an index fill. P is mapped and unmapped. The fill reads the
carve-out between the two writes, both writes are acknowledged and the
unmap's entry leaves, and then the fill returns and installs P mapped to G.
Test: look up an uncached page P and hold its index read response, map P,
unmap P, release both write responses, then release the read response with
the data that the read saw after the map. Lookups of P return uncompressed
states.

**Rule 4, admission reserves no response or write-buffer entry.** Three
lookups of an unmapped page are admitted while l2_rsp_ready is low. Their
responses fill the two-entry response queue and the third cannot leave RS.
Test: hold l2_rsp_ready low and send lookups and updates back to back, to
hits and to one bank. l2_req_ready drops before any response is lost, and
every response arrives once l2_rsp_ready rises. Repeat with updates to one
bank while lookups keep the bank busy, so that the write buffer cannot
drain.

**Rule 7, admission counts only the new request.** A miss of line 1 takes a
pool slot, and two lookups of line 0 follow back to back. Both reach TG and
miss with one free slot.
Test: streaming misses, eight accesses to each of more lines than the fill
table holds, with read responses held; no request is lost and all responses
arrive.

**Rule 8, no same-cycle bypass.** A lookup sits in RQ in the cycle in which
the allocator pops a map of its page. The lookup reads the index before the
map's write and returns the unmapped result.
Test: map P and send a lookup of P in the same cycle as mmu_req is accepted,
and in each of the following five cycles. Every lookup whose handshake is not
earlier than the map's returns P's states.

**Rule 9, no forwarding from TG to LA.** An update of line L merges in TG
while a lookup of L samples the bank in LA. The lookup misses the update's
states, and a second update merging in the same way would lose the first
update's sector.
Test: send an update of sector 0 of L, then a lookup of L and an update of
sector 1 of L, each one and two cycles apart, on hits. The lookup returns the
first update and a final lookup returns both sectors.

**Rule 11, a replay needs a pool slot besides its own.** Two lookups wait in
the full pool. When the fill returns, neither can replay, because the
admission rule asks for one more free slot.
Test: fill the waiting pool with operations of one missing line and return
the fill. The block drains without the watchdog firing.

**Rule 5, core reset during an APB access.** An APB write raises the
request, and the core is reset before it answers. After reset the clk side
never saw the request rise, so it never answers, and PREADY stays low.
Test: start an APB write, assert rst_n for four pclk cycles before the
access completes, then release it. The access ends with PSLVERR, the register
keeps its reset value, and the next access completes normally.

**Rule 12, APB reset while the request is in the synchronizer.** The APB
side resets after raising a request that the clk side has already sampled.
The clk side performs it and acknowledges. The APB side starts a new access
at once and takes that acknowledgement as its own.
Test: reset presetn in the first pclk cycle of an APB write, then write a
different register in the first cycle after the reset ends. The first write
takes effect at most once and the second write takes effect.

**Rule 13, the clk side reads its reset synchronizer value as a low
request.** After core reset the request synchronizer holds 0, so the clk side
believes it saw the request fall, and then performs a request that was high
during the reset a second time.
Test: core reset of four pclk cycles in the middle of an APB write, at each
pclk phase. The write is performed at most once.

**Rule 14, core reset of any length.** The core is reset for less than
three pclk edges. The core side leaves reset and performs a request that was
high during the reset, and the APB side, seeing the reset late, ends that
access with PSLVERR. The core side's acknowledge then completes the next
access without performing it. The same happens when the core is reset while
an acknowledge is in the APB synchronizer. The APB side completes the access
on it, the core side answers the request that is still high with an error
acknowledge, and that acknowledge completes the next access. The minimum
width of a core reset settles both, because the APB side ends or completes
the access within three pclk edges of the reset.
Test: reset the core for four pclk cycles at every instant from the cycle
before the acknowledge rises until it has crossed, at several clock phases,
and start the following accesses back to back, writes of distinct values to
BASE alternating with reads of it. Every read that ends without PSLVERR
returns the last write that ended without PSLVERR after the reset, or 0, and
no write that ended with PSLVERR is ever read back.

**Rule 15, an acknowledge crossing at a core reset.** An access that the core
side performed before the reset, with its acknowledge already in the APB
synchronizer, completes normally, as the interface specification allows, and
the reset then clears what it wrote.
