#!/usr/bin/env python3
"""Write probes.h with accessors for the core controller's public job signals."""
import glob
import os
import re
import sys

NAMES = ["job_start", "job_mode", "job_parity", "job_hist_valid",
         "job_f0_seq", "job_f1_seq", "job_f2_seq", "job_buf_base"]
RESETS = ["core_rst_n", "out_rst_n"]

# Job signals that a build may lack; probe_has_<name>() tells the cases that
# need them, and they read 0 otherwise. The netlist build has none of these.
OPTIONAL_JOB = ["job_loss"]

# Read only by the trace, reset and clock-stop cases, which fail when a
# build lacks them. The netlist build has none of these.
OPTIONAL_SIGNALS = ["cap_rst_n", "mem_rst_n", "reg_req", "reg_ack", "soft_reset", "presence_toggle"]
TRACE_UNITS = 4


def trace_scopes(root_text, headers):
    """Each trace unit as (C++ expression prefix, member text), or None."""
    scopes = []
    for unit in range(TRACE_UNITS):
        scope = f"vpu_top__DOT__g_trace__BRA__{unit}__KET____DOT__trace"
        pointer = re.search(rf"(\w+)\*\s+(__PVT__{scope});", root_text)
        if pointer:
            text = headers.get(pointer.group(1), "")
            scopes.append((f"top->rootp->{pointer.group(2)}->", text, pointer.group(1)))
        elif re.search(rf"\b{scope}__DOT__", root_text):
            lines = "\n".join(l for l in root_text.splitlines() if f"{scope}__DOT__" in l)
            scopes.append((f"top->rootp->{scope}__DOT__", lines.replace(f"{scope}__DOT__", ""), None))
        else:
            return None
    return scopes


def write_trace(out, scopes):
    # Host-side status word, and the first stage of every host-side
    # synchronizer, which the skew model may hold back by one host clock
    if scopes is None:
        out.write("static inline bool probe_trace_available() { return false; }\n")
        out.write("static inline uint32_t probe_trace_status(Vvpu_top*, int) { return 0; }\n")
        out.write("static inline int probe_trace_syncs() { return 0; }\n")
        out.write("static inline int probe_trace_sync_width(int) { return 0; }\n")
        out.write("static inline uint64_t probe_trace_sync_get(Vvpu_top*, int, int) { return 0; }\n")
        out.write("static inline uint64_t probe_trace_sync_input(Vvpu_top*, int, int) { return 0; }\n")
        out.write("static inline void probe_trace_sync_set(Vvpu_top*, int, int, uint64_t) {}\n")
        return "none"
    prefix, text, _ = scopes[0]
    status = re.search(r"\b((?:__PVT__)?host__DOT__status_word);", text)
    syncs = []
    for kind, msb, stage in re.findall(r"VlUnpacked<(\w+)/\*(\d+):0\*/, *\d+> ((?:__PVT__)?host__DOT__\w+?__DOT__stage);", text):
        base = stage.replace("__PVT__", "")[:-len("stage")]
        if re.search(rf"\b{base}d;", text):
            syncs.append((kind, msb, stage, base + "d"))
    out.write(f"static inline bool probe_trace_available() {{ return {'true' if status else 'false'}; }}\n")
    out.write("static inline uint32_t probe_trace_status(Vvpu_top* top, int unit) {\n    switch (unit) {\n")
    for unit, (prefix, _, _) in enumerate(scopes):
        value = f"uint32_t({prefix}{status.group(1)})" if status else "0"
        out.write(f"    case {unit}: return {value};\n")
    out.write("    default: return 0;\n    }\n}\n")
    out.write(f"static inline int probe_trace_syncs() {{ return {len(syncs)}; }}\n")
    out.write("// Width and first stage of synchronizer n of a unit's host side\n")
    out.write("static inline int probe_trace_sync_width(int n) {\n    switch (n) {\n")
    for n, (_, msb, _, _) in enumerate(syncs):
        out.write(f"    case {n}: return {int(msb) + 1};\n")
    out.write("    default: return 0;\n    }\n}\n")
    out.write("static inline uint64_t probe_trace_sync_get(Vvpu_top* top, int unit, int n) {\n")
    out.write("    switch (unit * 64 + n) {\n")
    for unit, (prefix, _, _) in enumerate(scopes):
        for n, (_, _, name, _) in enumerate(syncs):
            out.write(f"    case {unit * 64 + n}: return uint64_t({prefix}{name}[0]);\n")
    out.write("    default: return 0;\n    }\n}\n")
    out.write("static inline uint64_t probe_trace_sync_input(Vvpu_top* top, int unit, int n) {\n")
    out.write("    switch (unit * 64 + n) {\n")
    for unit, (prefix, _, _) in enumerate(scopes):
        for n, (_, _, _, name) in enumerate(syncs):
            out.write(f"    case {unit * 64 + n}: return uint64_t({prefix}{name});\n")
    out.write("    default: return 0;\n    }\n}\n")
    out.write("static inline void probe_trace_sync_set(Vvpu_top* top, int unit, int n, uint64_t value) {\n")
    out.write("    switch (unit * 64 + n) {\n")
    for unit, (prefix, _, _) in enumerate(scopes):
        for n, (kind, _, name, _) in enumerate(syncs):
            out.write(f"    case {unit * 64 + n}: {prefix}{name}[0] = {kind}(value); break;\n")
    out.write("    default: break;\n    }\n}\n")
    names = ", ".join(n.replace("__PVT__", "").replace("__DOT__", ".") for _, _, n, _ in syncs)
    return f"status {'found' if status else 'missing'}, synchronizers {names or 'none'}"


# Handshake lines, payloads and takes of the register and trace crossings,
# for the payload window check. Each is a root member of vpu_top or a member
# of a trace unit's scope.
PAYLOAD_ROOT = {
    "reg_req": "vpu_top__DOT__reg_req",
    "reg_ack": "vpu_top__DOT__reg_ack",
    "local_wr": "vpu_top__DOT__local_wr",
    "local_rd": "vpu_top__DOT__local_rd",
    "slave_rst_n": "vpu_top__DOT__slave_rst_n",
    "host_rst_n": "vpu_top__DOT__host_rst_n",
    "host_pending": "vpu_top__DOT__host__DOT__pending",
    "ack_seen": "vpu_top__DOT__host__DOT__ack_seen",
}
PAYLOAD_WIDE = {"request_payload": ("vpu_top__DOT__reg_req_payload", 46),
                "acknowledge_payload": ("vpu_top__DOT__reg_ack_payload", 34)}
PAYLOAD_ACK_STAGE = "vpu_top__DOT__host__DOT__u_ack_sync__DOT__stage"
PAYLOAD_TRACE = ["host__DOT__handshake_request", "host__DOT__withdraw", "host__DOT__take_stopped",
                 "host__DOT__take_clock", "host__DOT__arm_shown", "host__DOT__request__DOT__payload_command",
                 "host__DOT__request__DOT__payload_pre", "recorder__DOT__handshake", "recorder__DOT__state_code",
                 "recorder__DOT__write_address", "recorder__DOT__sample_count", "recorder__DOT__trigger_index",
                 "recorder__DOT__stop_cause", "recorder__DOT__triggered"]
PAYLOAD_TRACE_WIDE = ["host__DOT__request__DOT__payload_mask", "host__DOT__request__DOT__payload_value"]


def write_payload(out, root_text, scopes):
    missing = []
    for name, member in PAYLOAD_ROOT.items():
        if not re.search(rf"\b{member};", root_text):
            missing.append(name)
    for name, (member, _) in PAYLOAD_WIDE.items():
        if not re.search(rf"VlWide<\d+>/\*\d+:0\*/ {member};", root_text):
            missing.append(name)
    if not re.search(rf"VlUnpacked<CData/\*3:0\*/, 2> {PAYLOAD_ACK_STAGE};", root_text):
        missing.append("u_ack_sync.stage")
    trace = []
    for prefix, text, _ in scopes or []:
        members = {}
        for name in PAYLOAD_TRACE + PAYLOAD_TRACE_WIDE:
            found = re.search(rf"\b((?:__PVT__)?{name});", text)
            if found:
                members[name] = found.group(1)
            elif name.replace("__DOT__", ".") not in missing:
                missing.append(name.replace("__DOT__", "."))
        trace.append((prefix, members))
    if scopes is None:
        missing.append("trace scopes")

    out.write("struct TracePayloadProbe {\n"
              "    uint32_t request, withdraw, take_stopped, take_clock, arm_shown, handshake, state_code;\n"
              "    uint32_t settings[7];      // command and PRE, mask, value\n"
              "    uint64_t record;           // triggered, stop cause, trigger index, n, S\n"
              "};\n")
    out.write(f"static inline const char* probe_payload_missing() {{ return \"{' '.join(missing)}\"; }}\n")
    if missing:
        out.write("static inline bool probe_payload_available() { return false; }\n")
        for name in PAYLOAD_ROOT:
            out.write(f"static inline uint32_t probe_payload_{name}(Vvpu_top*) {{ return 0; }}\n")
        out.write("static inline uint32_t probe_payload_ack_first(Vvpu_top*) { return 0; }\n")
        for name in PAYLOAD_WIDE:
            out.write(f"static inline uint64_t probe_payload_{name}(Vvpu_top*, int) {{ return 0; }}\n")
        out.write("static inline void probe_payload_trace(Vvpu_top*, int, TracePayloadProbe& p) { p = {}; }\n")
        return "missing " + " ".join(missing)

    out.write("static inline bool probe_payload_available() { return true; }\n")
    for name, member in PAYLOAD_ROOT.items():
        out.write(f"static inline uint32_t probe_payload_{name}(Vvpu_top* top) "
                  f"{{ return uint32_t(top->rootp->{member}); }}\n")
    out.write(f"static inline uint32_t probe_payload_ack_first(Vvpu_top* top) "
              f"{{ return uint32_t(top->rootp->{PAYLOAD_ACK_STAGE}[0]); }}\n")
    for name, (member, width) in PAYLOAD_WIDE.items():
        words = int(re.search(rf"VlWide<(\d+)>/\*\d+:0\*/ {member};", root_text).group(1))
        out.write(f"static inline uint64_t probe_payload_{name}(Vvpu_top* top, int domain) {{\n"
                  f"    const auto& wide = top->rootp->{member};\n"
                  f"    int word = domain * {width} / 32, shift = domain * {width} % 32;\n"
                  f"    unsigned __int128 chunk = 0;\n"
                  f"    for (int n = 2; n >= 0; --n) chunk = (chunk << 32) | (word + n < {words} ? wide[word + n] : 0u);\n"
                  f"    return uint64_t(chunk >> shift) & ((uint64_t(1) << {width}) - 1);\n}}\n")
    out.write("static inline void probe_payload_trace(Vvpu_top* top, int unit, TracePayloadProbe& p) {\n"
              "    switch (unit) {\n")
    for unit, (prefix, m) in enumerate(trace):
        def get(name):
            return f"{prefix}{m[name]}"
        out.write(f"    case {unit}:\n")
        for field, name in (("request", "host__DOT__handshake_request"), ("withdraw", "host__DOT__withdraw"),
                            ("take_stopped", "host__DOT__take_stopped"), ("take_clock", "host__DOT__take_clock"),
                            ("arm_shown", "host__DOT__arm_shown"), ("handshake", "recorder__DOT__handshake"),
                            ("state_code", "recorder__DOT__state_code")):
            out.write(f"        p.{field} = uint32_t({get(name)});\n")
        out.write(f"        p.settings[0] = uint32_t({get('host__DOT__request__DOT__payload_command')}) | "
                  f"(uint32_t({get('host__DOT__request__DOT__payload_pre')}) << 2);\n")
        for word in range(3):
            out.write(f"        p.settings[{1 + word}] = {get('host__DOT__request__DOT__payload_mask')}[{word}];\n")
            out.write(f"        p.settings[{4 + word}] = {get('host__DOT__request__DOT__payload_value')}[{word}];\n")
        out.write(f"        p.record = uint64_t({get('recorder__DOT__write_address')}) | "
                  f"(uint64_t({get('recorder__DOT__sample_count')}) << 11) | "
                  f"(uint64_t({get('recorder__DOT__trigger_index')}) << 23) | "
                  f"(uint64_t({get('recorder__DOT__stop_cause')}) << 34) | "
                  f"(uint64_t({get('recorder__DOT__triggered')}) << 36);\n")
        out.write("        break;\n")
    out.write("    default: p = {}; break;\n    }\n}\n")
    return "found"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: probes.py ROOT_HEADER OUTPUT")
    text = open(sys.argv[1]).read()
    headers = {}
    for path in glob.glob(os.path.join(os.path.dirname(sys.argv[1]), "Vvpu_top_*.h")):
        headers[os.path.basename(path)[:-2]] = open(path).read()
    members = re.findall(r"\b(vpu_top__DOT__\w+?)__DOT__(job_\w+);", text)
    by_prefix = {}
    for prefix, name in members:
        by_prefix.setdefault(prefix, set()).add(name)
    prefixes = [p for p, names in by_prefix.items() if set(NAMES) <= names]
    if not prefixes:
        found = sorted(f"{p}.{n}" for p, n in members)
        sys.exit("probes.py: no scope holds every job signal; found: " + ", ".join(found[:20]))
    prefix = max(prefixes, key=len)
    scopes = trace_scopes(text, headers)
    with open(sys.argv[2], "w") as out:
        out.write("#pragma once\n#include \"Vvpu_top___024root.h\"\n")
        for klass in sorted({s[2] for s in scopes or [] if s[2]}):
            out.write(f"#include \"{klass}.h\"\n")
        out.write(f"// Scope {prefix.replace('__DOT__', '.')}\n")
        for name in NAMES:
            out.write(f"static inline uint32_t probe_{name}(Vvpu_top* top) "
                      f"{{ return uint32_t(top->rootp->{prefix}__DOT__{name}); }}\n")
        for name in OPTIONAL_JOB:
            found = name in by_prefix[prefix]
            value = f"uint32_t(top->rootp->{prefix}__DOT__{name})" if found else "0"
            out.write(f"static inline bool probe_has_{name}() {{ return {'true' if found else 'false'}; }}\n")
            out.write(f"static inline uint32_t probe_{name}(Vvpu_top* top) {{ (void)top; return {value}; }}\n")
        # Domain resets, to time a case against the SDRAM command stream
        for name in RESETS:
            if not re.search(rf"\bvpu_top__DOT__{name};", text):
                sys.exit(f"probes.py: no signal vpu_top.{name} in the root header")
            out.write(f"static inline uint32_t probe_{name}(Vvpu_top* top) "
                      f"{{ return uint32_t(top->rootp->vpu_top__DOT__{name}); }}\n")
        missing = [name for name in OPTIONAL_JOB if name not in by_prefix[prefix]]
        for name in OPTIONAL_SIGNALS:
            found = re.search(rf"\bvpu_top__DOT__{name};", text)
            missing += [] if found else [name]
            value = f"uint32_t(top->rootp->vpu_top__DOT__{name})" if found else "0"
            out.write(f"static inline bool probe_has_{name}() {{ return {'true' if found else 'false'}; }}\n")
            out.write(f"static inline uint32_t probe_{name}(Vvpu_top* top) {{ (void)top; return {value}; }}\n")
        # Core register write on the bus behind its slave, as address + 1,
        # and the output raster's frame start, to time the tally latency
        wr = re.search(r"\bvpu_top__DOT__local_wr;", text)
        addr = re.search(r"VlUnpacked<SData/\*11:0\*/, 4> vpu_top__DOT__local_addr;", text)
        found = bool(wr and addr)
        value = ("((top->rootp->vpu_top__DOT__local_wr >> 2) & 1) ? "
                 "uint32_t(top->rootp->vpu_top__DOT__local_addr[2]) + 1 : 0") if found else "0"
        out.write(f"static inline bool probe_has_core_write() {{ return {'true' if found else 'false'}; }}\n")
        out.write(f"static inline uint32_t probe_core_write(Vvpu_top* top) {{ (void)top; return {value}; }}\n")
        missing += [] if found else ["core_write"]
        # The same for a capture register write, in the clock before it lands
        value = ("(top->rootp->vpu_top__DOT__local_wr & 1) ? "
                 "uint32_t(top->rootp->vpu_top__DOT__local_addr[0]) + 1 : 0") if found else "0"
        out.write(f"static inline bool probe_has_capture_write() {{ return {'true' if found else 'false'}; }}\n")
        out.write(f"static inline uint32_t probe_capture_write(Vvpu_top* top) {{ (void)top; return {value}; }}\n")
        missing += [] if found else ["capture_write"]
        # The core's loss level at the output's synchronizer and LOSS_EVENTS,
        # to hold them against the detection and release bands
        for name, pattern, member in (
                ("loss_level", r"\bvpu_top__DOT__output_unit__DOT__lost_sync__DOT__d;",
                 "vpu_top__DOT__output_unit__DOT__lost_sync__DOT__d"),
                ("loss_events", r"\bvpu_top__DOT__core_regs__DOT__loss_events;",
                 "vpu_top__DOT__core_regs__DOT__loss_events")):
            found = re.search(pattern, text)
            value = f"uint32_t(top->rootp->{member})" if found else "0"
            out.write(f"static inline bool probe_has_{name}() {{ return {'true' if found else 'false'}; }}\n")
            out.write(f"static inline uint32_t probe_{name}(Vvpu_top* top) {{ (void)top; return {value}; }}\n")
            missing += [] if found else [name]
        start = re.search(r"\bvpu_top__DOT__output_unit__DOT__frame_start;", text)
        value = "uint32_t(top->rootp->vpu_top__DOT__output_unit__DOT__frame_start)" if start else "0"
        out.write(f"static inline bool probe_has_frame_start() {{ return {'true' if start else 'false'}; }}\n")
        out.write(f"static inline uint32_t probe_frame_start(Vvpu_top* top) {{ (void)top; return {value}; }}\n")
        missing += [] if start else ["frame_start"]
        trace = write_trace(out, scopes)
        payload = write_payload(out, text, scopes)
    print(f"probes: {prefix.replace('__DOT__', '.')}; trace {trace}; payload {payload}"
          + (f"; missing {' '.join(missing)}" if missing else ""))


if __name__ == "__main__":
    main()
