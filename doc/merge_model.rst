Organetto-GSP merge table model
===============================

The merge table and the fill share the state of every line-buffer slot. The merge table reads that state in M2 and writes it at the end of M2, while the fill changes it when a last beat lands and the fan-out changes it when a job reads the line. We checked this protocol with two Murphi models before ``gsp_merge_table`` and ``gsp_fill`` were written. ``make model`` builds and runs both with rumur (Debian package ``rumur``) and fails if either finds an error or runs past five minutes. It is not part of CI.

* The message model (``model/merge_messages.m``) has the merge table, the fill, the fan-out, L2 and the registers as units that exchange messages: a lookup from the issue stage, the AR, each R beat, the fill-done message, fan-out jobs and the invalidate command. Every step of a unit is atomic, so it checks the protocol in every order of messages, without cycle timing. A unit that receives a message its state does not expect raises an error.
* The pipeline model (``model/merge_pipeline.m``) steps M1, M2, the tag macro with its held read data, the bypass register, the slot flops, the waiter list, the R register, the fill and the fan-out once per clock edge. It has only the stalls and the bypass of the specification (Merge table rules). The cycle rules it settles are written up in Merge table cycle rules (``model/merge_rules.txt``).

Sizes
-----

Both models have one set of two ways, so every line competes for the same two slots. Lines, groups and ways are symmetric (Murphi scalarsets), and fields that are not in use are undefined, which keeps the state count down and turns any read of a dead field into an error.

.. list-table::
   :header-rows: 1

   * - item
     - design
     - message model
     - pipeline model
   * - sets x ways (slots)
     - 32 x 2 (64)
     - 1 x 2 (2)
     - 1 x 2 (2)
   * - lines
     - 2^34
     - 3
     - 3
   * - groups
     - 16
     - 3
     - 2
   * - waiter records a line
     - 12
     - 2
     - 1 and 2
   * - reads in use
     - 32
     - 1 and 2
     - 1 and 2
   * - L2 memory writes
     - any
     - one line, once
     - every line before each invalidation

A limit of 1 read with two slots makes the read-limit stall happen, and a limit of 2 lets two reads interleave. A record limit of 2 with three groups makes the record stall happen in the message model. The pipeline model reaches that stall with a record limit of 1, and the append race with a limit of 2, because three groups there would take more than five minutes. Each run checks every combination of these limits from separate start states.

What is checked
---------------

Every record is a (group, line) pair. The checker knows which line each request, waiter record and job belongs to and which L2 read filled each slot, but the design logic never reads that knowledge.

* Ownership. A line is in at most one slot that can match. A slot is allocated only when it has no read, fill or job in flight. A beat is written only into a pending slot with no job in flight. In the pipeline model, every M2 hit is on a slot that holds the same line, and every M2 miss is on a line that no matchable slot holds.
* Data. Every record lands with the data of its own line, from a slot whose fill has both beats. The error flag of a record equals the OR of the responses of the fill that served it, and a line with an error response is never served to a resident hit. A request accepted after a completed invalidation never receives an older version of its line. The message model tracks memory versions, and the pipeline model takes every line as written just before each invalidation command, which is the worst case.
* Order. Beats of one read arrive in order and the fill rejects any other order. A record lands exactly once. A fill serves exactly the records its slot counted. In the pipeline model, the first record of a newly filled line goes to the fan-out before the remaining records of older lines.
* Progress. From every state the environment may stop offering work. From then on every state must have a step that changes it until no request is pending, and rumur's stuttering check reports any state where none does. Apart from the first cycle of a stall, every step that changes the state consumes a beat, a job or a lookup, so a drain cannot loop.
* Coverage. Each model has cover points for the cases it exists for, such as a lookup in the cycle of its line's fill completion, a stalled line whose held tag read shows its own evicted line, a stray beat at the edge that takes the AR of its ID, interleaved beats, error responses, stale pending lines and an invalidation in the cycle of an allocation. A cover point that is never hit fails the run.

``make model`` also runs three variants that must fail, so every run shows that the checks can fail:

.. list-table::
   :header-rows: 1

   * - run
     - variant
     - error it must find
   * - ``model-pipeline-bypass-only``
     - the bypass corrects the tag read for one cycle only, no tags held in M2
     - M2 hit a slot that holds another line
   * - ``model-pipeline-flop-race``
     - M2 sees the slot flops in the cycle of a fill completion
     - deadlock (a record is never served)
   * - ``model-messages-kept-reads``
     - L2 keeps its reads over a core reset
     - the line buffer holds the line of its slot (violated)

Decisions
---------

The documents left these points open. We chose what a user of the block would expect, and the models check each choice.

* A line that stalls in M2 keeps the tags it compared, with the bypass applied, for every retry. Reading the tags again on every stall edge also passes (``model-pipeline-reread``).
* A lookup in M2 in the cycle in which its slot's last beat is in the R register sees the slot as the fill leaves it at the end of that cycle. It becomes a resident job, or a miss if the fill had an error, was stale or ``CTRL.keep_resident`` is 0. The fill's record count is therefore final when it is taken.
* A line waiting on the 12-record limit leaves M2 in the completion cycle as a resident job, without waiting for the fill's records to fan out.
* A fill with an error, a stale slot and a fill with ``CTRL.keep_resident`` at 0 all leave the slot stale. A stale slot never matches, is never evicted, and becomes free when its last job has read the line buffer.
* Jobs in flight of a slot count its resident jobs and its fill records not yet handed to the fan-out. Only a resident, non-stale slot with no job in flight can be evicted, and only when no way is free.
* A read is in use from its allocation to the cycle its last beat is processed, also for a stale slot. Allocation candidates and reads in use are judged on the state at the start of the cycle.
* A beat is data only if its ID had an AR accepted before the edge that accepts the beat. Any other beat is dropped and counted in ``ERR_STRAY``. Note that a read in use is not enough, because its AR may still wait in the AR queue.
* The waiter records of a line are read only after its last beat. Record 0 is written at allocation and never changes while the line is pending, so it may be fetched earlier, but only into storage kept per ID, since beats of other reads come in between.
* An invalidation marks every pending and resident slot at one edge, except a slot allocated by M2 in that cycle, whose AR is accepted after the command. M2 in that cycle uses the marks as they were before it. The invalidation is complete at that edge.
* A core reset during an invalidation completes it, since every slot is free afterwards.
* The first-record priority orders fill records only. Resident jobs and fill records are served in any order.

Counterexamples and testbench cases
-----------------------------------

Each counterexample below becomes a directed testbench case. Lines A, B and C are three lines of one set (equal XOR fold, different tags). Unless stated otherwise the fan-out takes every job at once and L2 returns each beat when the bench chooses.

Stalled line after the eviction of its own line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the bypass is the only correction of the tag read, a line that stalls in M2 loses it after one cycle and compares against the held tag read, which may still show the line in a way that has just been given to another line. The shortest trace (``build/model/pipeline_bypass_only.log``), with group 1 issuing A, B and C and group 2 issuing A:

.. list-table::
   :header-rows: 1

   * - cycle
     - M1
     - M2
     - way 0
     - way 1
     - event
   * - 2
     - B
     - A
     - free
     - free
     - A misses and takes way 0
   * - 3
     - C
     - B
     - A pending
     - free
     - B sees A in way 0 through the bypass, misses and takes way 1
   * - 4
     - A (group 2)
     - C
     - A pending
     - B pending
     - C misses, both reads in use, C stalls
   * - 5 to 7
     - A (group 2)
     - C
     - A pending, then resident
     - B pending
     - A's beats arrive, its fill completes at the end of cycle 6 and its record is served in cycle 7
   * - 8
     - A (group 2)
     - C
     - A resident
     - B pending
     - C evicts A and takes way 0, A (group 2) reads way 0 = A (old row)
   * - 9
     - 
     - A (group 2)
     - C pending
     - B pending
     - the bypass shows C in way 0, A misses and stalls
   * - 10
     - 
     - A (group 2)
     - C pending
     - B pending
     - without held tags the read shows A in way 0, so A hits C's slot

Testbench case:

#. Group 1 reads A. Let its fill land and fan out, so A is resident with no job in flight.
#. Group 2 reads B, and the L2 model holds B's beats back.
#. Groups 3 and 4 are issued back to back, group 3 with C and group 4 with A, so that C is in M2 while A is in M1.

C evicts A, and A then misses and stalls. Expected: group 4's lanes receive A's data from a new AR for A, issued after the stall, and its fence completes with no error. A design without the held tags issues no second AR for A and gives group 4 the data of C. The case should also be run with the stall coming from 32 reads in use on other sets (B resident, no job in flight) and from B resident with a job held in the fan-out.

With a record limit of 1 the bypass-only rule fails in a second way. A line that hits the slot allocated in the previous cycle through the bypass and stalls on the record limit misses in the next cycle and would take a second slot for its line. In the design that needs 12 records one cycle after an allocation, so it is not a testbench case.

Append in the cycle of the fill completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If M2 reads the slot flops in the cycle in which the fill completes the slot, a lookup on the pending line appends a record after the fill has taken its count, and that record is never served (``build/model/pipeline_flop_race.log``).

Testbench case: group 1 misses on A. Group 2, with lanes on A only, is issued so that its lookup is in M2 in the cycle after the edge that accepts A's last beat. Expected: group 2's lanes land exactly once with A's data, and its fence completes. Sweep the issue of group 2 over the four cycles around that point so that the lookup is also one cycle early and one cycle late, and repeat with the last beat carrying an error response, where group 2 must miss and read A again.

Stray beat at the edge that takes the AR
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An early pipeline model judged a beat against the reads outstanding in the cycle after the beat was accepted. A beat with ID s accepted at the same edge as the AR on ID s was then written to the line buffer as the first beat of that read. L2 cannot answer an AR at the edge that takes it, so such a beat is a stray.

Testbench case: the L2 model drives a beat with ``l2_rid`` = s and ``l2_rlast`` low in the cycle in which ``l2_arvalid``, ``l2_arready`` and ``l2_arid`` = s are high, then returns the read's two beats later. Expected: ``ERR_STRAY`` counts one, and the lanes receive the line that L2 returned for the read. Repeat with the stray beat while the AR waits in the AR queue.

L2 keeps its reads over a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the interconnect's port is not reset with the block, a read outstanding at the reset returns its beats after the reset, on an ID that a new line has taken (``build/model/messages_kept_reads.log``). The fill cannot tell them apart, so the new line's lanes get the old line's data. The interface therefore requires the port to share ``core_rst_n`` (Organetto-GSP interface, Reset of one domain alone), and ``+test=core_reset`` resets the L2 model with the block. Testbench case, beside that one: after the reset the L2 model returns a beat on an ID with no read. Expected: ``ERR_STRAY`` counts it and no lane lands.

What the models leave out
-------------------------

* One set only, so the set compare of the bypass and the XOR fold are not exercised.
* The replacement choice is free among the candidates, which covers the LRU bit but does not check it.
* Line-buffer port conflicts, the half reads of resident lines and the ``l2_rready`` hold-off. A job reads the line buffer and lands in the cycle the fan-out takes it, with no lane select, conversion, bank crossbar or tile write after it.
* Lane masks, descriptors, the group table and fences. A record stands for the lanes of one group on one line, and lines arrive in any order instead of one group at a time behind the ingress wait for a busy ID.
* The depth of the resident-job queue, which the models take as unlimited. The RTL needs a stall or credit for it that is not checked here.
* The latency of the waiter-list read and the prefetch of record 0.
* In the pipeline model, L2 accepts every AR at the first edge, ``CTRL.keep_resident`` stays 1, and a request that sees two invalidations while in the pipeline is no longer checked for freshness.
* In the message model, only one line changes in L2 memory, and only once.
* A core reset is not a rule of the pipeline model. It clears every flop and leaves macro contents that are never read again before they are written, so it returns the model to its start state. The message model has the reset as a rule.
* The configuration-domain reset and every register other than ``INVALIDATE`` and ``CTRL.keep_resident``. The counters are not modelled either, so for a stray beat only the drop is checked, not the count in ``ERR_STRAY``.
* Progress is shown as a drain that ends from every state. Fairness is not examined, for example whether the first-record priority can hold back an older line's records for long under a steady stream of new fills.

Run time
--------

Measured with ``make`` on the development machine, four verifier threads, while other jobs shared it. The wall time includes rumur and the C compile (about 13 s each).

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - verifier (s)
     - wall (s)
   * - ``model-messages``
     - 3,606,920
     - 25,047,467
     - 57
     - 67
   * - ``model-pipeline``
     - 8,417,268
     - 47,937,355
     - 132
     - 142
   * - ``model-pipeline-reread``
     - 3,473,064
     - 20,114,802
     - 61
     - 72
   * - ``model-messages-kept-reads``
     - 5,012
     - 17,579
     - 0
     - 11
   * - ``model-pipeline-bypass-only``
     - 376,268
     - 1,187,680
     - 10
     - 22
   * - ``model-pipeline-flop-race``
     - 172,983
     - 449,525
     - 4
     - 18

The message model takes about 1.3 minutes and the pipeline model about 4.2 minutes, so ``make model`` takes about 5.5 minutes in all.
