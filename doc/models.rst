Protocol models
===============

The engine keeps its queues in linked structures that several units update at
once. Arrivals append packets to session queues, the visit takes a whole
session queue as one batch, copies link batch descriptors behind interface
tails, and transmits walk the descriptors and packet records and free them.
We checked the rules by which these updates meet with three Murphi models
before the copy, transmit, arrival and visit RTL was written, and we keep a
transaction-level Python model of the specification for the testbench.

All three Murphi models run with ``make -f mk/model.mk model`` (Rumur from the
Debian package ``rumur``, two verifier threads, C compiled with ``-O2
-mcx16``), outside CI. Each run has a
limit of five minutes, and a run that hits the limit, crashes or reports an
error fails.

The models
----------

Message model
~~~~~~~~~~~~~

``model/mre_messages.m`` has one rule per unit step: a notification from the
packet buffer, an arrival, a pick and visit, one copy by the interface picker,
a request from the egress scheduler and one transmit. Units talk through
small channels (a double-buffered visit queue of two, two outstanding
requests). Each step is atomic, so the model checks the data structures and
the messages but not the pipelines. It has 2 groups, 2 interfaces, 3 handles,
4 descriptors (two of them the reset heads of the interfaces) and 4 buffer
pointers. Group 0 goes to both interfaces, and group 1 either to interface 1
or, with a fan-out of zero, nowhere. Notifications can also name an
out-of-range group.

Handles and descriptors are taken from the free pool in any order, which
covers the recycle FIFO, the never-used counter and the free list. Idle fields
are undefined (freed records and descriptor words, the successor bit of a free
descriptor, the session words of an inactive group), so a read of stale data
is an error of the model.

Session pipeline model
~~~~~~~~~~~~~~~~~~~~~~

``model/mre_session_pipe.m`` steps one clock cycle per rule for one group
with 3 handles and a 2-interface row. A notification passes the input
register, the session tail read (where the drop rules, the fan-out count and
the handle are taken) and the active-set stage. The group picker takes the
group from the registered active bit, the visit reads the session head one
cycle later together with the row, and the interface picker then issues one
interface per cycle. Each cycle can also carry a configuration access: clear
or set the enable, or commit one of the four rows. Out-of-range
notifications are included.

Interface pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~

``model/mre_interface_pipe.m`` steps one clock cycle per rule for 2
interfaces, 3 handles and 4 descriptors, with every table of the interface
queues: head words, tails, the successor map, descriptor words, the non-empty
flags, packet links and the copy counts. A visit hands the interface picker a
batch of one or two packets, for interface 0 alone or for both interfaces.
The scheduler requests any interface it tracks, at most one a cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - unit
     - stage
     - work in the model
   * - copy
     - tail read
     - reads the interface tail (forwarded from the copy one cycle ahead on
       the same interface) and takes a free descriptor, or waits if there is
       none
   * - copy
     - interface
     - writes the descriptor word, sets the successor bit of the tail and
       clears that of the new descriptor, moves the tail, tests and sets the
       non-empty flag and sends ``eg_act`` into a two-stage output pipe
   * - transmit
     - request
     - reads the head word
   * - transmit
     - interface
     - merges the head from the transmits ahead on the same interface,
       samples the successor bit, advances and frees the descriptor at a
       batch boundary or answers empty, chooses the handle and reads the count
   * - transmit
     - finish
     - re-samples the successor bit for a packet that ends its batch and, if
       there is none, clears the flag and marks ``eg_rsp_last``; writes the
       head and the count (forwarded from the response stage), and frees the
       handle after its last copy
   * - transmit
     - response
     - ``eg_rsp`` at the port

The head stage of the plan is folded into the request stage, so the head read
here is one stage closer to the head write than in the RTL. The forward the
model needs (from the finish and response stages into the interface stage)
becomes, with the extra stage, a merge in the head stage from the finish and
response stages plus the loop from the finish stage into the interface stage.

What the models check
---------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - property
     - how
   * - ownership
     - A handle or descriptor is never used, linked into or freed while free,
       and never freed twice. Every descriptor is free, held by one copy in
       flight, or in exactly one interface queue, and every interface queue
       ends at its tail, which has no successor. A free handle is in no
       session queue, batch or interface queue, and its count is zero.
   * - data
     - The scheduler side keeps, for each interface, the list of pointers it
       is owed in arrival order. Every response must carry the head of that
       list for its group, so each packet goes exactly once to each interface
       of the row it had at arrival, with its own pointer. The copies sent
       plus the copies still pending equal the fan-out, the count memory
       equals the copies delivered, and a pointer is released once, after its
       last copy, and never for a packet still owed.
   * - batches
     - In the session model, the batch a visit reads (first and last handle
       and the links between them) is exactly the list of packets that
       passed the active-set stage before the take, and every packet's
       fan-out equals the number of interfaces in the row the visit reads.
   * - order
     - Per interface, packets of one group leave in arrival order (message
       model), and every interface delivers in the order of its copies
       (interface model).
   * - scheduler view
     - The scheduler tracks by set and clear, applying a same-cycle
       ``eg_rsp_last`` or ``eg_rsp_empty`` before ``eg_act``. An ``eg_act``
       for a tracked interface, or a packet on an untracked one, is an error.
       After the ``eg_rsp`` and ``eg_act`` still in flight have reached the
       port, the scheduler tracks exactly the interfaces that hold a packet,
       and the non-empty flag is clear only when the interface holds none.
   * - drain
     - A ``stop`` rule ends arrivals or visits. From every reachable state
       the engine can reach the state with no packet queued, every handle and
       pointer free, every interface empty and untracked, and every pipeline
       stage empty (Rumur liveness).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 34 14 12 10

   * - run
     - size
     - states
     - time
     - result
   * - ``messages``
     - 2 groups, 2 interfaces, 3 handles, 4 descriptors, 4 pointers
     - 666,912
     - 55 s
     - pass
   * - ``interface``
     - 2 interfaces, 3 handles, 4 descriptors, without the drain property
     - 3,902,856
     - 187 s
     - pass
   * - ``interface_drain``
     - as above with 2 handles, drain property included
     - 457,600
     - 33 s
     - pass
   * - ``session``
     - 1 group, 3 handles, 4 rows
     - 6,624
     - 1 s
     - pass

Times are wall-clock on two threads of a shared machine, and the whole
``make -f mk/model.mk model``, with the thirteen edited models below, took
380 s. The interface model
with 3 handles has too many states for Rumur's liveness pass to finish in five
minutes, so the drain property runs on a copy with 2 handles. The make file
makes both copies with ``sed`` from the one source.

Decisions
---------

The plan leaves these points open. The models were written with the choice
given here, and the case named in brackets is the counterexample when the
choice is made the other way.

* An arrival and a pick on one group in the same cycle both see the
  registered active bit, and the arrival goes first. If the bit is set the
  packet links behind the session tail and joins the batch being taken.
* The visit reads the session head in the cycle after the pick. The read sees
  the head writes issued up to and including the pick cycle and none from its
  own cycle, because an arrival in that cycle finds the group inactive and
  overwrites the first handle and the tail copy (``head_same_cycle``). A
  register stage between pick and head read has the same effect
  (``head_late``).
* The session tail read of an arrival is forwarded from the arrival one cycle
  ahead (``session_tail_forward``), since arrivals can be accepted in
  consecutive cycles.
* A row commit is refused while the group is active, while a notification for
  it is anywhere from the input register to the active-set stage
  (``commit_arrivals``), and while a visit is in progress, from the pick until
  the last interface of the row has been issued (``commit_visit``). Clearing
  or setting the enable is accepted in any cycle.
* The copy and the transmit meet at their interface stages, and the transmit
  samples the successor bit again in its finish stage. In one cycle the
  transmit goes first: its samples see the successor map as it was at the
  start of the cycle, and the copy's flag test includes the clear made by the
  finish stage in that cycle (``flag_bypass``).
* ``eg_act`` leaves two cycles after the copy's interface stage, and
  ``eg_rsp`` leaves two cycles after the transmit's interface stage and one
  after its finish stage. One stage earlier or later breaks the scheduler
  view (``act_early``, ``act_late``). When ``eg_rsp_empty`` and ``eg_act``
  for one interface leave in one cycle, the scheduler applies the clear first.
* ``eg_rsp_last`` needs both the end of the batch and a clear successor bit
  (``last_without_successor``).
* The transmit has a fixed latency, so two responses never meet on
  ``eg_rsp``.
* Back-to-back copies to one interface forward the tail
  (``tail_forward``). Transmits one and two cycles apart on one interface
  forward the head (``head_forward``). Transmits of one handle one cycle apart
  forward the count (``count_forward``). The transmit's descriptor read sees
  the link written in the previous cycle through the bank's write queue
  (``descriptor_forward``).
* The interface pipeline model writes a link into the descriptor word at
  once, which stands for the RTL's queue and its forward, and it undefines
  the word when the descriptor is freed. The RTL drops a freed descriptor's
  queued link, and it relies on exactly that rule: no read reaches the word
  of a free descriptor before a new link writes it. The model checks this
  rule, so the change to the queue needed no change to the models. The depth
  of the queue, and the waits of a copy when it is full, are not modelled.
* A copy that finds no free descriptor waits in its tail-read stage and holds
  the interface picker.
* An arrival's record write and link write enter the record bank's write
  queue, where the transmit can see them, before the arrival passes the
  active-set stage, and an arrival whose bank is busy waits before that
  stage. This rule is not checked by a model, because the arrival is atomic
  in the message model and the session model has no record banks.

Counterexamples
---------------

Every case below is a one-line edit of a model (a constant in its ``const``
section), and ``make -f mk/model.mk model`` fails unless each edited model
reports the error named in the make file. ``make -f mk/model.mk model-cases``
writes their traces to ``tests/cases/model_<case>.txt`` for the testbench.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - case
     - what goes wrong
   * - ``act_early``
     - A copy links a new batch to interface 0 in the cycle in which a
       transmit's interface stage finds the queue empty. The
       ``eg_rsp_empty`` leaves two cycles later, and with ``eg_act`` one
       stage earlier the ``eg_act`` leaves first, so the clear that follows
       drops an interface that holds a packet.
   * - ``act_late``
     - A copy links a one-packet batch in the cycle in which the previous
       packet is answered as ``eg_rsp_last``. A request already in the
       pipeline takes the new packet and answers it as ``eg_rsp_last`` too.
       With ``eg_act`` one stage later, the scheduler receives it after that
       answer and tracks an empty interface.
   * - ``flag_bypass``
     - The copy's flag test ignores the clear made by the finish stage in the
       same cycle, so no ``eg_act`` is sent and the new batch is never
       requested.
   * - ``tail_forward``
     - Two copies to interface 0 in consecutive cycles. The second reads the
       old tail and links behind a descriptor that already has a successor.
   * - ``head_forward``
     - Two requests for one interface in consecutive cycles. The second uses
       the head read before the first had advanced it and follows a freed
       descriptor.
   * - ``count_forward``
     - One packet sent to interfaces 0 and 1 in consecutive cycles. The
       second transmit counts from the stale count, the copy count stays at 1
       and the handle is never released.
   * - ``descriptor_forward``
     - The descriptor word reaches the bank one cycle after the successor bit
       is set, without a forward, and a transmit at the boundary reads an
       unwritten word.
   * - ``last_without_successor``
     - ``eg_rsp_last`` taken from the end of the batch alone, with a second
       batch already linked. The scheduler stops requesting an interface that
       holds a packet.
   * - ``head_same_cycle``
     - A packet is queued, the group is taken, and in the next cycle a new
       packet finds the group inactive and writes the session head. A head
       read that forwards this write takes the new packet as the batch and
       loses the one taken.
   * - ``head_late``
     - As above with a register stage between pick and head read.
   * - ``session_tail_forward``
     - Two notifications for one group in consecutive cycles. The second reads
       the session tail before the first has written it.
   * - ``commit_arrivals``
     - A row commit is accepted while a notification is between the tail read
       and the active-set stage. The packet carries the old fan-out count and
       is copied with the new row.
   * - ``commit_visit``
     - A row commit is accepted between the pick and the row read. The batch
       is copied with a row that does not match its fan-out count.

Beyond these, writing the drain property showed that the descriptor at the
head of interface i is not descriptor i after traffic, because the reset
heads are freed and reused like any other descriptor. A test must not expect
the reset numbering once traffic has run.

What the models leave out
-------------------------

* Sizes are the smallest at which requests collide. Weighted round robin is
  not modelled: the message model picks any active group, and the session
  model has one group.
* Bank conflicts, the per-bank write queues (except the descriptor forward
  above), the record cache, the free-list refill and the release queue with
  its reserve are left out. A release returns the pointer at once.
* The AXI side, core reset and AXI reset are not modelled. Configuration
  writes take effect in the cycle they are granted.
* The message model fixes the rows for a run (two start states), and the
  interface model uses three visit shapes (one packet to interface 0, two
  packets to interface 0, one packet to both).
* The message model sends every ``eg_rsp`` and ``eg_act`` to the scheduler in
  the order the engine decides them. The interface model checks that the
  ports keep that order.
* The drain property of the interface model runs with 2 handles only.

Functional ECO 1
----------------

The ECO (``doc/plan.rst``, Functional ECO 1) reads a descriptor bank for an
exhausted head only while the non-empty flag of the request's interface is
set. The patch changes ``model/mre_interface_pipe.m`` in the patched copy
only, and ``make eco1-model`` runs the models there.

In the model the head stage is folded into the request stage, so the bank read
is decided there, from the flag as it stands at the start of that cycle. The
interface stage then takes the word in place of the bank only from a link that
a copy made in the request stage's cycle, which stands for the RTL's queue
forward. When it advances past an exhausted head without a bank read, it
asserts that the successor it follows is that link. The new constant
``FLAG_AT_READ`` gives one more counterexample.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - case
     - what goes wrong
   * - ``flag_early``
     - The flag is taken one cycle before the read, as a registered lookup
       would give it. A transmit sends the last packet of interface 0 and
       clears its flag. In the next cycle a copy links a new batch behind the
       head, and a request for interface 0 is registered with the flag clear.
       Its read is skipped one cycle later, and its interface stage follows
       the link, which was made before the read.

The model forwards only a link of the read's own cycle. The RTL's queue still
holds a link made one cycle earlier, so the rule checked here is stricter than
the RTL needs.

.. list-table::
   :header-rows: 1
   :widths: 30 34 14 12 10

   * - run (patched copy)
     - size
     - states
     - time
     - result
   * - ``messages``
     - unchanged
     - 666,912
     - 51 s
     - pass
   * - ``interface``
     - 2 interfaces, 3 handles, 4 descriptors, without the drain property
     - 3,989,688
     - 163 s
     - pass
   * - ``interface_drain``
     - as above with 2 handles, drain property included
     - 461,056
     - 27 s
     - pass
   * - ``session``
     - unchanged
     - 6,624
     - 0.4 s
     - pass

The figures are from ``make eco1-model`` with the patch of commit 9f02be1.
The fourteen edited models, ``flag_early`` among them, each failed with the
error that the make file names, and the whole run took 306 s on a shared
machine. The interface model has 2% more states than in release 1.1, from the
read decision that the interface stage now carries.

Reference model
---------------

``model/hessle_mre_model.py`` is plain Python 3 and follows the interface
specification at transaction level. ``Engine`` holds the groups (enable,
weight, row and fan-out count), the drop rules, the session queues, weighted
round robin visits that each take the whole session queue, per-interface
queues of packets, responses with ``last`` and ``empty``, the release after
the last copy, ``eg_act`` when an interface queue becomes non-empty, row
commit refused while the group has queued packets, and the core reset, which
keeps rows and weights, clears the enables and raises ``eg_reset`` until the
initialization ends. Visits are explicit steps, so
a caller fixes the batch boundaries. ``Engine.replay`` runs a transaction
trace and returns its output trace, and ``compare_outputs`` compares two
output traces with the release order left free.

``TraceChecker`` (and ``check_trace``) checks a cycle-stamped port trace of
the RTL. When a visit takes a group depends on the pipeline, so the batch a
packet joins and the order between groups on one interface are free, as the
specification allows. The checker holds everything else to the
specification: drop rules, delivery of each packet exactly once to every
interface of its row, per-group arrival order on every interface, responses
in request order within 9 cycles, ``eg_rsp_empty`` only for an interface that
holds no packet,
the set-and-clear rule for ``eg_act`` (clear first in one cycle), one release
per pointer and only after its last copy, and the refusal of a row commit to
a group with nothing owed, and ``eg_reset``: no response, ``eg_act`` or
ready under it, and no request answered after it rises that was accepted
before. A refused commit for a group that still has
packets owed cannot be judged from the ports, because the packets may already
be linked everywhere. Configuration events are stamped with the cycle in
which the write completed.

``model/test_hessle_mre_model.py`` runs the model on batching, drops, an
arrival after the take, weighted round robin, row commit, core reset and
output comparison, and shows the checker failing on four bad traces (packets
of one group swapped, a release before the last copy, ``eg_act`` for a tracked
interface and a copy never sent) and accepting a same-cycle clear and set. It
needs pytest (``python3 -m pytest model``).
