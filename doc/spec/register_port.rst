Register port crossing
----------------------

The register port runs on reg_clk (40 MHz) and the registers on core_clk
(122.88 MHz). The two clocks are unrelated, so an access crosses by a four-phase
handshake with two-flop synchronizers on the request and on the answer. The
address, the write data and the read data are held in registers that have no
reset and do not change while the other side can read them, so they cross
without synchronizers.

Signals
~~~~~~~

============  ========  ==================================================================
Signal        Clock     Meaning
============  ========  ==================================================================
request       reg_clk   the port holds an access for the core
core_req      core_clk  request after two core_clk flops
core_done     core_clk  the core has carried out the access, held until core_req falls
done_synced   reg_clk   core_done after two reg_clk flops, reset to 1
core_busy     core_clk  the core is serving an access, from its start until core_done falls
busy_synced   reg_clk   core_busy after two reg_clk flops, reset to 1
core_ready    core_clk  the core is out of reset and not clearing, a register reset to 0
ready_synced  reg_clk   core_ready after two reg_clk flops, reset to 0
held address  reg_clk   reg_write, reg_addr and reg_wdata, loaded when an access starts
core_rdata    core_clk  read data, loaded before core_done rises
============  ========  ==================================================================

Normal access
~~~~~~~~~~~~~

Cycle by cycle, with R for reg_clk edges and C for core_clk edges:

#. R0: reg_req is high, no access is held, reg_ack is low, done_synced and
   busy_synced are low and ready_synced is high. The port loads the held address
   and raises request.
#. C1 to C3: request passes the two core flops, so core_req rises two or three
   core cycles after R0.
#. C+1: the core starts the access in the cycle in which core_req is high and it
   is idle and ready, and raises core_busy. A write takes effect at that edge, and
   read data is loaded. Reads of COV_I and TABLE_DATA and writes of MAN_DATA_HI
   first wait for the done pulse of the unit that owns the data.
#. C+2: core_done rises and stays high.
#. R+2: done_synced rises two or three reg cycles later. At that edge the port
   loads reg_rdata from core_rdata, raises reg_ack and drops request.
#. The host drops reg_req, and reg_ack falls at the next reg_clk edge.
#. core_req falls two or three core cycles after request, and core_done and
   core_busy fall together.
#. done_synced and busy_synced fall two or three reg cycles later, and a new
   access can start.

A plain access therefore takes about five core cycles and four to six reg
cycles from request to reg_ack. The held address changes only when an access
starts, which needs done_synced and busy_synced low, so the core has finished
with it. The core loads core_rdata only when it starts or fetches, before
core_done rises, so the port always samples a settled value behind done_synced.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears every core register, the core side of the request
synchronizer, core_done and core_ready. It leaves the held address, request and
core_rdata as they are. core_ready stays low until the post-reset clear has
ended, and a waiting access is not started before then.

============================================  ====================================================
Core reset arrives                             Outcome
============================================  ====================================================
before the core starts the access              the access is carried out after the clear
after the start, before done_synced rises      the access is carried out again after the clear
within two reg cycles of done_synced rising    reg_ack rises with the read data of the access
                                               carried out before the reset
after reg_ack                                  no effect on the access
============================================  ====================================================

An access can therefore be carried out twice. Every register write is
idempotent except MAN_DATA_HI, whose second write goes to the next manifold
address. That does no harm, because the reset has cleared CTRL.manifold_valid
and the host must write the manifold again. A manifold write that is waiting in
the search when the reset comes may land or not.

Register port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A register port reset clears request and reg_ack, sets done_synced and
busy_synced and clears ready_synced. The held address and reg_rdata keep their
values. The core is not reset. If core_req has already risen, the core carries
out the access once, with the held address, and drops core_done and core_busy
when it sees core_req low. If the reset cut request before the core saw it, the
access is not carried out. The host, which shares the reset, must issue it again.

After the reset the port starts no access until ready_synced is high and
done_synced and busy_synced have both been seen low. done_synced alone is not
enough, because a slow access keeps core_done low while it waits for the unit
that owns the data. At one lane a COV_I read of entry 35 keeps the core busy for
up to about 76 core cycles, or 149 when loader readouts take the frames between,
and a TABLE_DATA read for up to about 75. Without busy_synced, a request raised
just after the reset would start while such a read is still under way. It would
then be acknowledged with the read's data when the read ends, and never carried
out. With the guard, the new request waits until the core has finished the old
access (at most about 1.3 us) and is then served with its own address and data.
The held address therefore never changes under a core that is reading it.

Both resets
~~~~~~~~~~~

Together, the resets clear both sides. An access under way is lost, except for a
write that the core had already carried out. The host issues it again once
reg_ack can rise, which is after the clear.

Reset lengths
~~~~~~~~~~~~~

Both resets assert at once and release through two flops of their own clock. Each
must be held low for at least four cycles of its own clock.

- core_rst_n, 4 core cycles (33 ns). Every core flop that needs a reset has an
  asynchronous one, so the reset clears it at once. Four cycles keep the internal
  reset low for at least six edges, which covers the two-flop request synchronizer
  and the one-cycle pipelines of the register core and the search, and leaves
  every macro enable low for a full cycle before the clear starts.
- reg_rst_n, 4 reg cycles (100 ns). A request that the reset cuts short is either
  started by the core or leaves its synchronizer within three core cycles
  (25 ns), well inside the reset. An access that it starts has raised core_busy
  by then. After release the port waits two more reg cycles for done_synced and
  busy_synced, so both show the core's state at least 150 ns after the last
  possible start. The handshake relies on that margin, and so on core_clk running
  while reg_rst_n is released.

A request raised in the first reg cycle after either reset ends waits until
ready_synced is high and the core is seen idle, and is then served.

Verification
~~~~~~~~~~~~

The unit test of the register port runs the port, the register core and both
reset synchronizers from a random start state at the real clock periods. It
checks every register, the clamps and the fetches, then sweeps each reset,
held for exactly four cycles, across a transfer in steps of 2 to 5 ns:
core resets during writes and reads, port resets during MAN_DATA_HI writes, and
both together. It checks that every access the core starts was issued by the
host with its own address and data, that an interrupted MAN_DATA_HI write lands
at most once, that reads return the old or the reset value, and that a request
in the first cycle after each reset is served.

The slow reads are answered in the frame slots of the accumulation, at the lane
count of the top, and the longest reads of the bench take 145 core cycles for
COV_I and 76 for TABLE_DATA. The bench sweeps a port reset in 4 ns steps across
a COV_I read of entry 35 (plain, and with two frames taken by the loader) and
across a TABLE_DATA read with one frame taken. In the first reg cycle after each
reset the host writes CTRL or OFF_THRESHOLD. The write must land, its reg_ack
must carry the register's own old value rather than the read's data, and a read
that finished before the reset must return its own word. A port without the
busy guard fails 438 of the 825 points, those with the reset between about 20
and 980 ns after the read's request.
