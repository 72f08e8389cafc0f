# Ownership models

We model both ownership protocols of the specification in Murphi and check them with Rumur (v2025.02.02). `make -C model model` runs every configuration below, compiles each verifier with `gcc -O2 -mcx16`, and writes `results.txt` beside this note. A run fails the make when it takes longer than 300 s, when its log has no state count, or when its outcome differs from the expected one.

## Models

`model/ring.m` holds the field writer, the ring manager with its job sequencer and its loss jobs, the capture input and the two message FIFOs between the memory and core domains. `model/tribuf.m` holds the core frame writer, the output owner with its frame starts, and the two message FIFOs between the core and output domains.

Every message FIFO has two entries. A reset of either of its domains closes it and drops what it holds. It reopens as one step, and each side then gets a far reset if the other side asked for the clear. The memory, core, output and capture resets can each happen at any step, including while a FIFO is still closed from an earlier reset. Every message that a state does not expect stops the run with an error: a GRANT to a writer or core that holds a slot or buffer or has nothing outstanding, a DONE for a READY or HELD slot, and a DONE for a NEWEST or SHOWING buffer.

| Property | Model | Check |
| --- | --- | --- |
| The writer's slot is never READY or HELD | ring | invariant |
| HELD slots exist only while a job runs | ring | invariant |
| F-1 and F-2 of a full job are the fields captured just before F0, in the same capture run | ring | assertion at job start, against a ghost run label |
| F0 is newer than the last job's F0 | ring | assertion at job start |
| A loss job runs only on the fields of the last job that started | ring | assertion at loss job start, against a ghost flag on those fields |
| Jobs keep starting | ring | liveness, from every state |
| A buffer the core holds is never NEWEST or SHOWING | tribuf | invariant |
| A SHOWING buffer holds a complete frame | tribuf | invariant, against a ghost written by the core |
| SHOWING only after a DONE since the owner's reset | tribuf | invariant |
| New frames keep being shown | tribuf | liveness, from every state |

Rumur's liveness means that from every reachable state a state with the property can be reached. That holds trivially while a domain reset is one step away, because a reset restarts the protocol. Both models therefore have a step that stops the domain resets for good, and every state is also checked in the copy where only the input and the protocol move. Capture resets stay enabled there, since they belong to the input.

## What is left out

- The ring has 4 slots instead of 8. With 4 slots a full job and the writer take every slot, so the oldest-READY rule and the WRITER-to-FREE rule both come into play. A safety run with 5 slots did not finish within 15 minutes (more than 51 million states after 900 s) and is not part of the make.
- A capture run starts at most three fields (seq 0 to 2) before the capture must restart. That is the smallest run that gives full jobs, and it keeps seq exact within a run, so the 16-bit wrap of seq and ord is not covered. A safety run with four fields a run (seq 0 to 3) passed once with 17,600,226 states in 224 s. It is not part of the make because it is too close to the time limit.
- Field parity and the progressive flag are not modelled. Within one capture run of interlaced input, consecutive seq already alternate in parity.
- The arrival order `ord` is kept as an exact rank among the stored fields, so the check that F0 is newer than the last job's F0 holds by construction. The epoch is one bit per slot that is cleared on every epoch advance (see the decisions below).
- A job can end at any step. The ring cannot tell a normal end from an abandoned job, so one rule covers both, and a job start does not wait for a write buffer.
- Input loss is not a separate event. Its effect on the ring is a capture reset, which is modelled, plus one more epoch advance, which only removes pairings.
- A loss job may start at any step while no job runs and the last job's F0 is still READY. The model has no input loss, no flag of layer writes, no write buffer and no priority for a job on a new field, so it allows every loss job that the RTL can start, and more. The RTL finds the last job's fields by slot index and `ord`. The model keeps the index and clears the record when the slot is freed, which is what the `ord` check gives while `ord` does not wrap. A loss job does not count as a job start for the liveness check, so loss jobs cannot hide a stall of the normal jobs.
- The run labels are dropped in the liveness run of the ring, because they only serve the pairing check.
- SDRAM bursts, port bridges and the frame reader are not modelled. A buffer or slot stops being written when the core or writer lets go of it, which the specification's DQM rule for a closed port gives.

## Results

| Run | Expected | States | Rules fired | Time (s) | Outcome |
| --- | --- | ---: | ---: | ---: | --- |
| tribuf | pass | 4,250 | 16,589 | 0 | pass |
| ring_safety | pass | 4,637,584 | 29,211,782 | 146 | pass |
| ring_liveness | pass | 4,106,936 | 23,995,696 | 83 | pass |
| tribuf_request_both | error | 94 | 318 | 0 | GRANT the core did not expect |
| ring_need_both | error | 577 | 2,560 | 0 | GRANT the writer did not expect |
| ring_restart_at_done | error | 23,666 | 109,644 | 1 | full job pairs fields of different capture runs |
| ring_no_answer_stall | error | 4,117,200 | 24,059,676 | 85 | liveness property "jobs keep starting" violated |
| tribuf_no_request | error | 68 | 237 | 0 | deadlock |
| ring_no_need | error | 4,106,852 | 23,995,154 | 88 | liveness property "jobs keep starting" violated |
| ring_loss_index_only | error | 2,480 | 11,176 | 0 | loss job runs on a field other than the last job's |

These figures were taken with the verifiers held to three cores (`taskset -c 0-2`), and the whole make took 7 min 42 s. The loss job added 74,392 states (1.6%) to ring_safety and 100,932 (2.5%) to ring_liveness. On the 15-core build machine, before the loss job, the make took 4 min 34 s and the ring runs about a minute each. The verifiers run on every core they are given, so a run that stops on an error explores a slightly different number of states each time. The planted faults of tribuf_no_request and ring_no_need (no REQUEST or NEED after a far reset) show that the liveness checks fail when progress is lost, and ring_loss_index_only shows that the loss job's check fails when a loss job takes a slot by its index alone.

## Decisions the models forced

The four runs between the base runs and the planted faults each keep a rule that the models replace. Their counterexamples are given here as testbench cases.

### Restart is latched at the field's START

The specification sets `restart` in a DONE when the capture FIFO has closed since the previous DONE. That also marks a field that was complete before the closure, so the field is stored in the new epoch and can pair with fields of the new capture run (ring_restart_at_done):

1. The writer holds slot 0. Field seq 0 of the running capture ends with END, and the writer waits for its last bursts.
2. Capture is reset (host reset or loss hold) before the writer sends DONE, so the capture FIFO closes.
3. DONE for slot 0 carries `restart`. The manager advances the epoch and stores the old field as READY in the new epoch.
4. The new capture run sends seq 0 with an error (or the writer drops it), then seq 1 and seq 2 complete.
5. The job for seq 2 finds seq 1 and the old seq 0 in its epoch and runs as a full job with a field from before the restart.

We take `restart` from the field itself. The writer sets a pending flag when the capture FIFO closes, copies it into the field at a START that begins a field in its slot, and then clears it. A START that is dropped for want of a slot leaves the flag pending. The manager advances the epoch before it stores the field of a DONE with `restart`.

Testbench case: 1080i short frames, reset capture through `SOFT_RESET` between a field's END and its DONE, send the first field after the restart with a TRS error, and check that the job for the new seq 2 has mode 2 (intra) in `LAST_JOB`.

### A client reacts to the far reset of the FIFO it sends on

Both message FIFOs of a pair close on every reset of either domain, but they reopen at different times. A writer that sends NEED on the far reset of each FIFO sends two NEEDs after one reset, and the second GRANT reaches it while it holds a slot (ring_need_both). The triple buffer fails the same way with two REQUESTs (tribuf_request_both). The shortest case is the power-up reset itself:

1. Both FIFOs are closed, both sides asked for the clear.
2. The writer-to-manager FIFO reopens, the writer gets a far reset and sends NEED.
3. The manager-to-writer FIFO reopens, the writer gets a far reset again and sends a second NEED.
4. The manager answers both. The second GRANT arrives while the writer holds the first slot.

The writer therefore reacts only to the far reset of the writer-to-manager FIFO, the core only to that of the core-to-owner FIFO, and the ring manager only to the far reset of the FIFO it receives on. Its reaction (epoch advance, READY slots to FREE) then always comes before the first message sent after the reopen.

Testbench case: soft reset of the core while the writer waits for a GRANT after a DONE, and the same for the output while the core waits for a GRANT. An assertion in the writer and in the core fires on a GRANT while a slot or buffer is held.

### The owner takes a message only when its answer can be sent

The ring manager and the triple-buffer owner take a NEED, DONE or REQUEST only while their GRANT FIFO is open and has room (ring_no_answer_stall). Otherwise a NEED sent in the window after the writer-to-manager FIFO has reopened, but before the manager-to-writer FIFO has, is answered into a closed FIFO. The GRANT is lost, nothing resends the NEED, and the writer drops every field from then on. A DONE in the triple buffer needs no answer and is taken at once.

Testbench case: soft reset of the memory domain with the writer idle, then check that `FW_FIELDS` counts again within three fields. The window between the two reopenings is only a few clocks, so an assertion in the manager that it never answers into a closed GRANT FIFO covers this case better than the run.

### A loss job checks that its slots still hold the same fields

A loss job runs on the slots of the last job that started. The slot index alone does not name a field, because a slot can be freed and written again after the job (ring_loss_index_only):

1. A job runs on a field in slot 0 and ends, while the writer-to-manager FIFO is still closed from a memory reset.
2. The FIFO reopens, the manager takes the far reset, and slot 0 becomes FREE with every other READY slot.
3. The writer sends NEED, is granted slot 0 and writes a new field into it, which becomes READY.
4. A loss job that checks only the state of slot 0 takes the new field as the last job's F0.

The loss job therefore also requires the `ord` that F0 had at the last job's start, and one and two below it for F-1 and F-2. In the RTL a job on the new field has priority and would take it first, so the `ord` check is a second guard there.

Testbench case: lose the input after a job, reset the memory domain, write a layer register, and check that `JOBS` stays unchanged until the input returns and that the first job after the return has `loss job` clear in `LAST_JOB`.

### Smaller decisions

- The core counts its write buffer as held until its DONE has been sent. A far reset while the DONE waits in the core sends no REQUEST, because the REQUEST must follow the DONE.
- The NEED owed after the writer's own reset and the NEED owed after a far reset are one pending flag, so a reset of both domains sends one NEED. The core's REQUEST works the same way.
- The last job's F0 is recorded when a job starts, so the F0 of an abandoned job is never taken again.
- A full job needs F0, F-1 and F-2 all in the current epoch. We implement the epoch as one bit per slot, cleared on every epoch advance, which is the same as a counter that never wraps. A counter of a few bits would let a field survive enough epoch advances to pair again.

## Why the owners need no cycle model

The specification gives each owner's answer as a function of its table and the message, in arrival order, and it states no pipeline, stall or bypass for either owner. A cycle model would have to invent those. The models therefore make every table update one step: a message with its answer, a job start, a job end, and a frame start. The RTL is correct against these models when it keeps that order, so each update must see the table as the previous update left it (by a bypass from the write stage or a one-clock stall), and a job start or frame start in the same clock as a message must be ordered before or after it, never merged. The job sequencer and the ring manager share the ring table, and the frame start and the message port share the triple-buffer table. In the RTL the ring manager and the job sequencer are one state machine in `core_ctrl.sv` that handles one event at a time, and the triple-buffer owner takes no message on the clock of a frame start, so both orders hold by construction rather than by an assertion.

## Unchecked

- Rings of more than 4 slots, runs of more than four fields, and the 16-bit wrap of `seq` and `ord`. The wrap matters because a READY field can stay in the ring for good while every later field ends with an error, since each failed DONE frees the same slot for the next field. After 32,768 more DONEs its `ord` compares as newer than the fields that follow, and after 65,536 field starts its `seq` matches again. Counting `ord` only for DONEs with `ok` removes both cases, if a full job also requires the `ord` of F-1 and F-2 to be exactly one and two below that of F0, which holds for the true predecessors because DONEs arrive in capture order.
- Parity and format changes inside one capture run. The reference model's job choice also requires F-1 and F-2 to be interlaced, which the specification does not say.

## Clear handshake model

`model/fifo_clear.m` holds both sides of one dual-clock FIFO's clear handshake with every synchronizer bit free to arrive one edge late. Its base configuration is the handshake on the power-on reset with `reset_seen`, and constants give the handshake as first built, the first attempt at a fix, and one fault of the fix each. The specification (Model of the clear handshake) gives what it holds, what it checks and what it leaves out.

| Run | Expected | States | Rules fired | Time (s) | Outcome |
| --- | --- | ---: | ---: | ---: | --- |
| fifo_clear | pass | 1,260,917 | 6,729,594 | 72 | pass |
| fifo_clear_liveness | pass | 554,883 | 1,980,043 | 103 | pass |
| fifo_clear_short_bound | error | 112,279 | 304,990 | 5 | both sides open within the rounds (29 rounds) |
| fifo_clear_ack_stuck | error | 128,195 | 460,268 | 21 | liveness property "both sides open" violated |
| fifo_clear_as_built | error | 32,244 | 118,247 | 1 | pointers cleared while the far side is open |
| fifo_clear_as_built_copy | error | 56,824 | 185,724 | 2 | open reader holds a write pointer copy that the writer did not launch |
| fifo_clear_keep_wait | error | 27,421 | 104,077 | 1 | pointers cleared while the far side is open |
| fifo_clear_as_built_idle | pass | 28,325 | 139,321 | 6 | pass |
| fifo_clear_no_reset_seen | error | 162,269 | 722,135 | 8 | side opens before its own request has cleared since its reset |
| fifo_clear_raise_in_wait | error | 622,122 | 2,024,216 | 21 | pointers cleared while the far side is open |
| fifo_clear_no_want | error | 155,277 | 717,737 | 7 | side opens before its own request has cleared since its reset |
| fifo_clear_wait_reset | error | 318,909 | 1,208,236 | 13 | pointers cleared while the far side is open |
| fifo_clear_lines_reset | error | 112,251 | 452,854 | 4 | pointers cleared while the far side is open |
| fifo_clear_early_lower | pass | 1,188,768 | 6,469,025 | 68 | pass |
| fifo_clear_no_settled | error | 883,337 | 4,033,913 | 63 | open reader holds a write pointer copy that the writer did not launch |
| fifo_clear_reset_clears | error | 192,413 | 597,038 | 6 | pointers cleared while the far side is open |
| fifo_clear_reset_copy | error | 489,587 | 1,758,561 | 18 | open reader holds a write pointer copy that the writer did not launch |
| fifo_clear_decode_open | error | 1,023,381 | 4,975,051 | 53 | open writer holds a decoded read pointer that the reader did not launch |
| fifo_clear_no_full | error | 535,439 | 2,169,986 | 24 | open FIFO holds more words than its depth |

The whole make took 14 min 33 s held to four cores (`taskset -c 0-3`) on a machine shared with other jobs, with the ring and triple-buffer runs as in `results.txt`. Every check of the clear model was seen to fail in a run of its own:

- the assertion at the clear in `fifo_clear_as_built`, `fifo_clear_keep_wait` and four faults of the fix;
- the copy invariants in `fifo_clear_as_built_copy` and `fifo_clear_reset_copy`, which remove the assertion, and in `fifo_clear_no_settled` (raw copy) and `fifo_clear_decode_open` (decoded copy);
- the reset-served invariant in `fifo_clear_no_reset_seen` and `fifo_clear_no_want`;
- the round bound in `fifo_clear_short_bound`, which sets 29 rounds;
- the liveness property in `fifo_clear_ack_stuck`, where `clear_ack` never falls and the round bound is removed, so that only the liveness property can stop the run;
- the words-held invariant in `fifo_clear_no_full`, where the writer pushes without looking at its count.

Two faults of the fix pass and are recorded as findings, not as runs. A `want` flop on the domain reset passed with 996,077 states in 58 s, and clears without the `!in_reset` term passed the round bound at 31 rounds and failed it at 30. The first-attempt record `fifo_clear_keep_wait` now samples the request line as the far side sees it, `clear_req` gated by `wait_ack_low`, where the earlier model sampled `clear_req` itself.

### Traces

Each error run's trace is kept as `NAME.trace` beside this note, trimmed from the verifier log by `model/trim_trace.sh`. A step is one rule. In a `ticks` step, `req_late`, `ack_late`, `rst_late` and `ptr_late` (a bit mask of the Gray copy) name the bits that the first synchronizer flop of that side missed, so they reach the second flop one edge later than the others, and `release` lets the domain reset go after that edge. `rst_sync[1]` is `in_reset`. The verifiers run on several threads, so a rerun can give a different trace of the same error. Apart from `fifo_clear_no_full`, the traces come from the make before the one in `results.txt`, which lacked only that run, so the state counts of the error runs differ, and `fifo_clear_no_settled` stopped there on the reader's copy instead of the writer's. Rumur gives no trace for a liveness failure, so `fifo_clear_ack_stuck` has none.

- `fifo_clear_as_built`: W is reset while it waits for `clear_ack` to fall (step 22) and raises `clear_req` again. R catches the short low one edge late (step 26) and opens (step 27), while W clears at step 28 on R's old `clear_ack`.
- `fifo_clear_as_built_copy`: the same stale acknowledge, followed to the copy. W clears on it (step 28), opens and pushes (steps 30 and 31), and R acknowledges the short request, clears at step 32 and opens at step 34 with W's pointer 1 in its copy.
- `fifo_clear_keep_wait`: W acknowledges R's power-up request (step 8) and is reset (step 10), which drops `clear_ack`. R clears, takes the fall as the end of its handshake and opens at step 18, and W, whose synchronizer still holds R's request, acknowledges it again and clears at step 19.
- `fifo_clear_no_reset_seen`: R is reset at step 20. Its first `in_reset` flop misses the reset at step 21 and catches it at step 22, after which the reset is let go. At step 23 `in_reset` is still low, so `settled` rises and R opens before it raises a request.
- `fifo_clear_raise_in_wait`: R raises `clear_req` again at step 17 while it waits for W's `clear_ack` to fall, and clears on that acknowledge at step 18. W lowers `clear_ack` on the gap between the requests (step 20), R opens at step 24, and W acknowledges the second request and clears at step 25.
- `fifo_clear_no_want`: R is reset at step 10, one edge after its clear. With no `want` it finishes that handshake and opens at step 20 with no clear of its own since the reset.
- `fifo_clear_wait_reset`: W is reset at step 13 just after its clear, so `wait_ack_low` is held low. W raises its next request at step 18 while R's `clear_ack` is still high and clears on it at step 22. W opens at step 24, and R acknowledges the second request and clears at step 25.
- `fifo_clear_lines_reset`: W is reset at step 14 just after its clear, which empties its acknowledge synchronizer, so `wait_ack_low` falls at step 16 while R's `clear_ack` is still high. W raises its next request at step 18, R opens at step 20 on the short low of the request, and W clears at step 21 on R's old acknowledge.
- `fifo_clear_no_settled`: R clears (step 44) and lowers `clear_req` (step 45). W misses a pointer bit of that clear at step 46 and opens at step 47, in the clock in which it lowers `clear_ack`, with the old copy.
- `fifo_clear_reset_clears`: W is reset at step 26 while R is open and clears its pointers at once.
- `fifo_clear_reset_copy`: the same without the assertion. W's reset clears its pointer (step 26), and R, open from step 27, takes a mixed copy (binary 3) that W never launched.
- `fifo_clear_decode_open`: W's decoded copy loads the old read pointer while W is closed (step 34), and W opens with it at step 41.
- `fifo_clear_no_full`: both sides open by step 20, and W pushes at steps 21 to 23 with no look at its count, so three words are held against a depth of two.
- `fifo_clear_short_bound`: R is reset while it acknowledges W's power-up request, W is reset at step 9, and resets stop at step 10. W clears and acknowledges R's request at once, with `want` set, and after both handshakes runs its third. W is not yet open 29 rounds after step 10.

`model/trim_trace.sh` fails when its log is missing or holds no error trace (tried on the passing `fifo_clear_as_built_idle` log, on a missing file, and on the liveness failure of `fifo_clear_ack_stuck`).
