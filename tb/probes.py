#!/usr/bin/env python3
"""Write probes.h with accessors for the core controller's public job signals."""
import re
import sys

NAMES = ["job_start", "job_mode", "job_parity", "job_hist_valid",
         "job_f0_seq", "job_f1_seq", "job_f2_seq", "job_buf_base"]
RESETS = ["core_rst_n", "out_rst_n"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: probes.py ROOT_HEADER OUTPUT")
    text = open(sys.argv[1]).read()
    members = re.findall(r"\b(vpu_top__DOT__\w+?)__DOT__(job_\w+);", text)
    by_prefix = {}
    for prefix, name in members:
        by_prefix.setdefault(prefix, set()).add(name)
    prefixes = [p for p, names in by_prefix.items() if set(NAMES) <= names]
    if not prefixes:
        found = sorted(f"{p}.{n}" for p, n in members)
        sys.exit("probes.py: no scope holds every job signal; found: " + ", ".join(found[:20]))
    prefix = max(prefixes, key=len)
    with open(sys.argv[2], "w") as out:
        out.write("#pragma once\n#include \"Vvpu_top___024root.h\"\n")
        out.write(f"// Scope {prefix.replace('__DOT__', '.')}\n")
        for name in NAMES:
            out.write(f"static inline uint32_t probe_{name}(Vvpu_top* top) "
                      f"{{ return uint32_t(top->rootp->{prefix}__DOT__{name}); }}\n")
        # Domain resets, to time a case against the SDRAM command stream
        for name in RESETS:
            if not re.search(rf"\bvpu_top__DOT__{name};", text):
                sys.exit(f"probes.py: no signal vpu_top.{name} in the root header")
            out.write(f"static inline uint32_t probe_{name}(Vvpu_top* top) "
                      f"{{ return uint32_t(top->rootp->vpu_top__DOT__{name}); }}\n")
    print(f"probes: {prefix.replace('__DOT__', '.')}")


if __name__ == "__main__":
    main()
