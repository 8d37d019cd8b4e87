#!/usr/bin/env python3
"""Wiring of the fix's nets from the scratch session's DEF, spliced into the edited DEF."""

import argparse
import re
import sys


def net_statements(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    head = text[:text.index("\n", start + 1) + 1]
    body = text[len(head):end + 1]
    statements = re.findall(r"^\s*- .*?;\s*$", body, re.S | re.M)
    return head, statements, text[end + 1:]


def name_of(statement):
    return statement.split()[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="DEF of the edit, whose fix nets have no wires")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="list of the fix's nets")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    wanted = {line.strip() for line in open(arguments.nets) if line.strip()}
    head, statements, tail = net_statements(open(arguments.edited).read())
    _, routed_statements, _ = net_statements(open(arguments.routed).read())
    routed = {name_of(s): s for s in routed_statements}
    missing = sorted(n for n in wanted if n not in routed)
    if missing:
        sys.exit(f"splice_def: fix nets missing from the routed DEF: {missing[:5]}")

    spliced = 0
    out = []
    for statement in statements:
        name = name_of(statement)
        if name in wanted:
            if "+ ROUTED" in statement:
                sys.exit(f"splice_def: fix net {name} still has wires in the edited DEF")
            wiring = routed[name]
            routing = re.search(r"\n\s*\+ ROUTED.*?(?=\n\s*\+ (?!ROUTED)(?:[A-Z]+)|\s*;\s*$)", wiring, re.S)
            if routing is None:
                if re.search(r"\(\s*\S+\s+\S+\s*\).*\(\s*\S+\s+\S+\s*\)", wiring, re.S):
                    print(f"splice_def: note: {name} has no wires in the routed DEF")
                out.append(statement)
                continue
            statement = re.sub(r"\s*;\s*$", "", statement) + routing.group(0) + " ;"
            spliced += 1
        out.append(statement)
    with open(arguments.output, "w") as handle:
        handle.write(head + "\n".join(out) + "\n" + tail)
    print(f"splice_def: {spliced} of {len(wanted)} fix nets given their wires")


if __name__ == "__main__":
    main()
