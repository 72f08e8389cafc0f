#!/usr/bin/env python3
"""Rewrite constructs that Icarus 13 cannot elaborate or gets wrong, keeping their meaning."""
import re
import sys

DECLARATION = re.compile(r"^\s*logic\s*(\[[^\]]*\])?\s*([^;]*);")
PACKED_2D = re.compile(r"^\s*logic\s*\[(\d+):0\]\s*\[(\d+):0\]\s*([\w\s,]+);")
WHOLE_ASSIGN = re.compile(r"^(\s*)(\w+)\s*(<=|=)\s*(\w+)\s*;")
ENUM_TYPE = re.compile(r"\}\s*(\w+)\s*;")
FUNCTION = re.compile(r"^\s*function\s+automatic\b[^(;]*?(\w+)\s*\(", re.MULTILINE)
CALL_ASSIGN = re.compile(r"^(\s*)assign(\s+)(\w+)(\s*=\s*[^;]*;.*)$")
CHOICE_ASSIGN = re.compile(r"^(\s*)(\w+)(\s*)(<=|=)\s*([^;]*\?[^;]*:[^;]*);(.*)$")


def unpacked_names(lines):
    names = set()
    for line in lines:
        match = DECLARATION.match(line)
        if match:
            for item in match.group(2).split(","):
                entry = re.match(r"\s*(\w+)\s*\[[^\]]+\]", item)
                if entry:
                    names.add(entry.group(1))
    return names


def packed_widths(lines):
    widths = {}
    for line in lines:
        match = PACKED_2D.match(line)
        if match:
            for name in match.group(3).split(","):
                widths[name.strip()] = int(match.group(2)) + 1
    return widths


def enum_variables(text):
    types = set()
    for block in re.finditer(r"typedef\s+enum\b[^{]*\{[^}]*\}\s*\w+\s*;", text):
        types.add(ENUM_TYPE.search(block.group(0)).group(1))
    variables = {}
    for kind in types:
        for declaration in re.finditer(rf"^\s*{kind}\s+([\w\s,]+);", text, re.MULTILINE):
            for name in declaration.group(1).split(","):
                variables[name.strip()] = kind
    return variables


def logic_names(text):
    names = set()
    for declaration in re.finditer(r"\blogic\b(?:\s+signed)?\s*(?:\[[^\]]*\]\s*)*([\w\s,]+?)\s*[;,)=\n]", text):
        names.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
    return names


def rewrite(text):
    lines = text.split("\n")
    arrays = unpacked_names(lines)
    widths = packed_widths(lines)
    enums = enum_variables(text)
    functions = set(FUNCTION.findall(text))
    variables = logic_names(text)
    count = 0
    for number, line in enumerate(lines):
        # A continuous assignment that calls a function is evaluated again
        # only when an argument changes, never when a module variable that the
        # function reads does, so it becomes always_comb
        match = CALL_ASSIGN.match(line)
        if match and match.group(3) in variables and \
                any(re.search(rf"\b{name}\s*\(", match.group(4)) for name in functions):
            indent, space, target, rest = match.groups()
            lines[number] = f"{indent}always_comb{space}{target}{rest}"
            count += 1
            continue

        # Conditional between two enum values, which Icarus will not assign
        # to an enum without a cast
        match = CHOICE_ASSIGN.match(line)
        if match and match.group(2) in enums:
            indent, target, space, operator, value, rest = match.groups()
            lines[number] = f"{indent}{target}{space}{operator} {enums[target]}'({value});{rest}"
            count += 1
            continue

        # Whole unpacked array in one assignment
        match = WHOLE_ASSIGN.match(line)
        if match and match.group(2) in arrays and match.group(4) in arrays:
            indent, target, operator, source = match.groups()
            lines[number] = f"{indent}foreach ({target}[element]) {target}[element] {operator} {source}[element];"
            count += 1
            continue

        # Element of a packed two-dimensional array, read with a select
        for name, width in widths.items():
            def bit(found):
                return f"1'({name} >> ({width}*({found.group(1)}) + {found.group(2)}))"

            def part(found):
                high, low = int(found.group(2)), int(found.group(3))
                return f"{high - low + 1}'({name} >> ({width}*({found.group(1)}) + {low}))"

            head = re.match(rf"^\s*{name}\s*\[", line)
            if head:
                continue                    # a target, left alone
            new = re.sub(rf"\b{name}\[([^\[\]]+)\]\[(\d+)\]", bit, line)
            new = re.sub(rf"\b{name}\[([^\[\]]+)\]\[(\d+):(\d+)\]", part, new)
            if new != line:
                lines[number] = line = new
                count += 1
    return "\n".join(lines), count


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: icarus_compat.py SOURCE OUTPUT")
    text, count = rewrite(open(sys.argv[1]).read())
    open(sys.argv[2], "w").write(text)
    print(count)


if __name__ == "__main__":
    main()
