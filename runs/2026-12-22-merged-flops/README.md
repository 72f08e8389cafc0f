# Merged flops and stable reports, seed 1, 2026-12-22

We synthesized and routed the CI-size design on seed 1 with `make implement`
on 16ff785, and ran the crossing, skew and gate reports on it. The netlist is
byte-identical to that of 1450756, the commit before this work, and so is the
routed design. The other seeds, `make faults` as a whole and `make fullsize`
were not run, so the full-size count of merged marked flops is left to the
next release run.

## Merged flops

Yosys `opt_merge` merges cells of equal type, parameters and inputs and never
compares attributes. The kept cell keeps its own attributes and `src`, and the
output of the dropped one is joined to its output. A crossing mark can
therefore vanish from a flop that still serves a crossing. A listing of every
flop just before `map_luts` shows each merge as register names of several
blocks on one output. abc9 drops many of those names later, and writing the
listing inside the main run changed 16 LUTs of its netlist, so a second Yosys
run writes it beside the main one.

On 16ff785 the check fails on two flops:

```
check_crossings: 261 crossings, 261 pass, 2 merged marked flops (2 failing)
check_crossings: merged flop with 3 registers of 3 blocks and marks none, reset synchronizer: vpu.g_slave[1].slave.settled, vpu.g_trace[1].trace.recorder.domain_flag, vpu.sdb_pins_rst_sync.stage
check_crossings: merged flop with 2 registers of 2 blocks and marks none, reset synchronizer: vpu.g_slave[1].slave.settled, vpu.sdb_pins_rst_sync.stage
```

The three registers shift a constant 1 under `mem_rst_n` in `mem_clk`, so no
clock is crossed, but two unmarked registers now rest on a reset synchronizer
flop. The RTL is unchanged, and the failure stands in the known issues.

The check was seen failing on three planted inputs:

- `tests/cases/merged_flops/run.sh` synthesizes two blocks that synchronize
  one input into one clock. With equal marks it reports 2 merged marked flops
  and passes. With `register payload` beside `synchronizer` it fails on both
  flops, one of which kept each mark. With one block unmarked it fails on
  both, and one of the two kept flops carries no mark. Without `flops.json`
  it fails with `flops.json not found`.
- A copy of `check_crossings.py` that passes every merged flop made
  `run.sh` fail (exit 1), because the two bad cases passed.
- Row 13 of the fault table drops the `keep` of `vpu_reset_sync`. Routed in
  its own copy of the tree, the check gave 4 merged marked flops, 2 failing.
  The port reset synchronizers of both memory channels then share a flop with
  `settled` and `domain_flag`, and that flop carries no mark at all, while
  `cap_por_sync` shares its flops with the capture trace unit's `u_por_sync`
  under the same mark, which passes. Its failure lines differ from the
  unchanged tree's, so by the rule of `flow/run_faults.sh` the row is caught.
  The fault run itself was not made.

## Stable reports

On 1450756 the skew report of one routed design changed with
`PYTHONHASHSEED`, in the first worst setup row (slack 0.471 ns, memory to
memory, endpoint `vpu.g_bridge_a[0].bridge.m_port_open_..._TRELLIS_FF_Q.DI`)
and in the row after it. Each arrival kept the first 32 launching registers
it met, and the pins were visited in the order of a Python set, so the set of
kept registers and its first name by sort changed from run to run. Each
arrival now keeps the first 32 by name, which does not depend on the order of
the visit, and the reports visit launch domains in name order.

| Seeds, one routed design | Skew report | Crossing report | Gate report |
|---|---|---|---|
| 1 to 4, 1450756 | three versions (rows 53 and 54) | identical | identical |
| 1 to 6, c1ad2b9, same routed design | identical | identical | identical |
| 1 to 8, 16ff785, its own route | identical | identical | identical |

The crossing and gate reports never differed, but they take their launching
registers from the same arrivals. `report_skew.py` took 17.8 s before the
change and 18.5 s after it on the same design.
