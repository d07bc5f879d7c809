Models of the write-back queue and the tracker hand-off
=======================================================

The design review left three model rows open (Context write-back queue, Q6 and
Q9, and Record tracker hand-off, T9). The context pipeline model had one bank,
no late hand-over and no core reset, and the exchange model one flow. Both
models were extended against the RTL of the context pipe, the send slots and
the tracker, and both pass ``make model``.

The context pipeline model now has two banks. The main flow shares bank 0 with
one other flow and the third flow has bank 1. The queue writes its oldest entry
outside the bank of the send on the input register, else its oldest entry, and
a read of that entry's bank blocks it, as the RTL's queue does with the waiting
send's flow. The main flow stands for a TLS flow, whose slot goes to the queue
as a late slot from the cycle after it is final. A one-segment send of another
flow offers its context in the cycle that it becomes final, which stands for
the stage-4 hand-over, unless the send at decode takes it over. While a host
access waits, a final slot of its flow goes ahead of the stage-4 result and of
every other slot. A core reset may come in any cycle. It loses the slots, the
queue, the input register, the tracker's record state and a host access, and
clears the context valid bit, while the banks keep their contents. Sends are
consumed without a read or a slot until the host has written every flow's
context and set the bit. A queued entry that a reset leaves in place is marked,
and its write to a flow that the host has rewritten is an error. The IV, IPv4
ID and record number that sends reached before the reset stay in the
reference, so a send that started from a context the host had not rewritten
would repeat one.

The exchange model now has two flows of one resync set, told apart by the tag
of their entries. A send that continues the newest send of its flow, which is
new, goes on at once, and every other send waits for its lookup while a new
send of its set is ahead of the tracker, as the RTL's admission does. A new
send of the other flow therefore waits (the T3 case), and a retransmission
looks the table up after a new send of the other flow. Every earlier check now
holds for each flow, and a host context write waits only for sends of its own
flow.

Size
----

Both models had to shrink to stay within the 300 s that ``make model`` gives
each. The context pipeline model took 6,797,796 states and 437 s with counters
modulo four, and its counters now count modulo three. With three sends in a
run over two flows the exchange model passed 89 million states in 392 s without
finishing, so a run starts after one send of each flow, with both first records
in the table, and posts two more sends. The started sends are chosen so that a
new record of one flow replaces the other flow's entry. Access ids, which are
only compared, are renumbered as each access starts.

============ ============================================== ============ ======== ============= ========
Model        Before                                         States       Time     States        Time
                                                            before       before   after         after
============ ============================================== ============ ======== ============= ========
ctx_pipe     3 flows, 1 bank, counters modulo 4             3,679,768    120 s    2,998,962     140 s
exchange     1 flow, 3 sends in a run                       22,522,087   61 s     9,940,356     39 s
============ ============================================== ============ ======== ============= ========

The times are those printed by ``make model`` on the shared machine while a
sign-off ran beside it (load average 14 to 20 on 15 cores).

::

  PASS ctx_pipe: 2998962 states in 140 s
  PASS exchange: 9940356 states in 39 s
  2 passed, 0 failed

Fault injection
---------------

Each new check was run once on a copy of its model with one fault, compiled
with the options of ``make model`` and run under the same limit::

  rumur --threads 4 --pack-state off --deadlock-detection stuck --colour off --output COPY.c COPY.m
  cc -O2 -mcx16 -o COPY COPY.c -lpthread
  timeout 300 ./COPY

The copies were not kept. The state count at the first error varies from run
to run, since four threads search in parallel.

======================================================== ===========================================================
Fault                                                    First error
======================================================== ===========================================================
ctx_pipe: the queue writes the youngest entry outside    invariant "no lost update" failed (357,571 states)
the read bank
ctx_pipe: no priority for the flow of a waiting host     final slot of a waiting host access handed over behind
access                                                   another (23,067 states)
ctx_pipe: a core reset leaves the valid bit set          psp iv used out of turn (26,539 states)
ctx_pipe: a core reset keeps the queue, and a host       write-back from before a core reset landed on a
write while the bit is clear passes queued write-backs   rewritten context (347,417 states)
ctx_pipe: a core reset keeps the queue                   none, 3,069,242 states in 154 s
ctx_pipe: a superseded slot drops its write-back only    two write-backs dropped in one cycle (137,068 states)
while the queue is empty
exchange: a lookup waits only for the tracker's sends    lookup missed an entry of an earlier send (24,227 states)
of its own flow
exchange: a host context write leaves the flow's live    invariant "no lost update" failed (7,678 states)
record state
exchange: a host context write does not wait for the     iv used twice (40,295 states)
sends of its flow
exchange: a send continues the newest new send of its   send taken as new is a retransmission (11,959 states)
flow wherever it starts
======================================================== ===========================================================

A reset that keeps the queue alone breaks nothing. A host context write waits
until no queue entry holds its flow, so a kept entry is written before the
host's data, and the property rests on either the reset's clear or that wait.
Two further copies did not test what they were meant to. A continuation that
ignores whether the earlier send is new passed (9,940,356 states), because a
retransmission that ends where the next send starts needs three sends in a run.
A drop that also took unfinished slots stopped on a read of an undefined field
before any check.

Not modelled
------------

The context pipeline model leaves out the header store, the resync lookup,
tracker stalls, segment delivery, host reads, and the settle cycles and spaced
admission of a host access. Two banks stand for the eight and the queue holds
two entries against four. A late slot goes to the queue oldest first, where the
RTL picks the lowest slot number, which orders only different flows. Its
counters cannot see a context that is off by a multiple of three. The exchange
model leaves out the write-back queue, more than two flows, PSP and plain
framing, descriptor errors, host resync writes and reads, the stop of every
flow's admission after a host access has lost two cycles, and three sends in a
run over two flows. No fault was found in the RTL.
