#!/usr/bin/env python3
"""Copy of a VCD with the identifier codes the timer's reader would misread renamed."""
import argparse
import os
import re
import sys

# The timer's reader takes each token by its first character and does not
# know real values. After "r1.5 #g;" it reads "#g;" as a time stamp and stops
# (stoll), and after "r0 Xg;" it counts an X on whatever net has the code
# "g;". Codes that begin with # are renamed for every variable, and codes of
# real variables that begin with any character the reader acts on.
MISREAD = frozenset(b"#01bBuUxXzZ")
SCALAR_VALUES = b"01xXzZ"
PRINTABLE = [bytes([c]) for c in range(33, 127)]
VAR = re.compile(rb"(\s*\$var\s+(\S+)\s+\d+\s+)(\S+)(\s+\S.*\$end\s*)$")
VAR_TYPES = {b"event", b"integer", b"parameter", b"real", b"realtime", b"reg", b"supply0", b"supply1",
             b"time", b"tri", b"triand", b"trior", b"trireg", b"tri0", b"tri1", b"wand", b"wire", b"wor"}
BLOCKS = {b"$date", b"$version", b"$comment", b"$timescale"}
BAD_LINE = re.compile(rb"^(?![01xXzZ][!-~]+$|[bB][01xXzZ]+ [!-~]+$|[rR][!-~]+ [!-~]+$|#[0-9]+$"
                      rb"|\$(dumpvars|dumpall|dumpon|dumpoff|end)$|$).*", re.MULTILINE)

# A per-line loop in Python takes about 20 minutes on a 3 GB VCD, so the
# value changes are handled in blocks of whole lines with byte replacements.
BLOCK_BYTES = 32 << 20


class VcdError(Exception):
    pass


def unreadable(number, line):
    return VcdError(number, f"cannot read {line.decode(errors='replace').strip()!r}")


def read_header(source):
    """Lines up to $enddefinitions, and (line index, type, code) of each variable."""
    lines = []
    variables = []
    block = False
    for line in source:
        lines.append(line)
        words = line.split()
        if block:
            block = b"$end" not in words
        elif not words:
            continue
        elif words[0] == b"$var":
            match = VAR.match(line.rstrip(b"\r\n"))
            if not match or match.group(2) not in VAR_TYPES or words.count(b"$var") != 1:
                raise unreadable(len(lines), line)
            variables.append((len(lines) - 1, match.group(2), match.group(3)))
        elif words[0] == b"$scope" and len(words) == 4 and words[3] == b"$end":
            continue
        elif words[0] == b"$upscope" and words[1:] == [b"$end"]:
            continue
        elif words[0] == b"$enddefinitions" and words[1:] == [b"$end"]:
            return lines, variables
        elif words[0] in BLOCKS:
            block = words[-1] != b"$end"
        else:
            raise unreadable(len(lines), line)
    raise VcdError(len(lines), "end of file before $enddefinitions")


def choose_prefix(renamed, taken):
    """Shortest prefix, itself not misread, that makes no renamed code clash with a kept one."""
    candidates = [c for c in PRINTABLE if c[0] not in MISREAD and c != b"$"]
    while True:
        for prefix in candidates:
            if not any(prefix + code in taken for code in renamed):
                return prefix
        candidates = [prefix + c for prefix in candidates for c in PRINTABLE]


def rename_reals(block, codes, prefix):
    """Rename the codes of real value changes that begin with a misread character."""
    pieces = []
    start = 0
    for marker in (b"\nr", b"\nR"):
        position = block.find(marker)
        while position >= 0:
            end = block.find(b"\n", position + 1)
            end = len(block) if end < 0 else end
            value, space, code = block[position + 1:end].partition(b" ")
            if code in codes:
                pieces.append((position + 1 + len(value) + 1, end))
            position = block.find(marker, end)
    if not pieces:
        return block
    parts = []
    for begin, end in sorted(pieces):
        parts += [block[start:begin], prefix, block[begin:end]]
        start = end
    parts.append(block[start:])
    return b"".join(parts)


def rename(source_path, target_path):
    with open(source_path, "rb") as source:
        header, variables = read_header(source)
        taken = {code for _, _, code in variables}
        reals = {code for _, kind, code in variables if kind in (b"real", b"realtime")}
        renamed = {code for code in taken if code[:1] == b"#" or (code in reals and code[0] in MISREAD)}
        prefix = choose_prefix(renamed, taken)
        real_renamed = {code for code in renamed if code in reals and code[:1] != b"#"}
        for index, _, code in variables:
            if code in renamed:
                match = VAR.match(header[index].rstrip(b"\r\n"))
                header[index] = match.group(1) + prefix + code + match.group(4) + b"\n"

        number = len(header)
        partial = target_path + ".partial"
        try:
            with open(partial, "wb") as target:
                target.writelines(header)
                while True:
                    block = source.read(BLOCK_BYTES)
                    if not block:
                        break
                    if not block.endswith(b"\n"):
                        block += source.readline()
                    block = b"\n" + block
                    bad = BAD_LINE.search(block, 1)
                    if bad:
                        raise unreadable(number + block.count(b"\n", 0, bad.start()), bad.group())

                    # real variables, then every code that begins with #
                    if real_renamed:
                        block = rename_reals(block, real_renamed, prefix)
                    for value in SCALAR_VALUES:
                        marker = b"\n" + bytes([value]) + b"#"
                        block = block.replace(marker, marker[:2] + prefix + b"#")
                    block = block.replace(b" #", b" " + prefix + b"#")
                    target.write(memoryview(block)[1:])
                    number += block.count(b"\n") - 1
                if number == len(header):
                    raise VcdError(number, "no value changes after $enddefinitions")
            os.replace(partial, target_path)
        except BaseException:
            if os.path.exists(partial):
                os.remove(partial)
            raise
    print(f"vcd rename: {source_path}: {len(renamed)} of {len(taken)} codes renamed with prefix "
          f"{prefix.decode()} ({len(renamed & reals)} of real variables), written to {target_path}")


parser = argparse.ArgumentParser()
parser.add_argument("vcd", help="VCD as the simulator wrote it")
parser.add_argument("output", help="copy with the renamed codes")
args = parser.parse_args()

try:
    rename(args.vcd, args.output)
except VcdError as error:
    number, text = error.args
    print(f"FAIL vcd rename: {args.vcd} line {number}: {text}")
    sys.exit(1)
except OSError as error:
    print(f"FAIL vcd rename: {error}")
    sys.exit(1)
