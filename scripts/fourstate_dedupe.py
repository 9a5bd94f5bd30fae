#!/usr/bin/env python3
# Merge equal modules of a converted netlist
import argparse
import re
import sys

ESCAPED = re.compile(r"\\(\S+)")


def split_modules(text):
    modules = {}
    order = []
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule\s*$", text, re.S | re.M):
        name = match.group(1).lstrip("\\")
        modules[name] = match.group(0)
        order.append(name)
    return modules, order


def base_name(name):
    return name.split("$", 1)[0]


def canonical(name, body, renames):
    header_end = body.index("(")
    header = "module MODULE " + body[header_end:body.index(";") + 1]
    rest = body[body.index(";") + 1:]
    rest = ESCAPED.sub(lambda m: "\\" + renames.get(m.group(1), m.group(1)), rest)
    return header + rest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    modules, order = split_modules(text)
    if not modules:
        sys.exit("dedupe: no modules in " + arguments.netlist)
    print(f"dedupe: {len(modules)} modules read")

    # merge bottom-up until no two modules of one kind have equal bodies
    renames = {}
    while True:
        seen = {}
        merged = 0
        for name in order:
            if name in renames:
                continue
            key = (base_name(name), canonical(name, modules[name], renames))
            if key in seen:
                renames[name] = seen[key]
                merged += 1
            else:
                seen[key] = name
        if merged == 0:
            break
    kept = [name for name in order if name not in renames]

    # give each kept module its plain name, numbered when a kind has variants
    variants = {}
    for name in kept:
        variants.setdefault(base_name(name), []).append(name)
    final = {}
    for base, names in variants.items():
        for index, name in enumerate(names):
            final[name] = base if len(names) == 1 else f"{base}_v{index}"
    for name, target in renames.items():
        while target in renames:
            target = renames[target]
        final[name] = final[target]

    def rename(match):
        token = match.group(1)
        return final[token] + " " if token in final else match.group(0)

    with open(arguments.output, "w") as handle:
        for name in kept:
            body = ESCAPED.sub(rename, modules[name])
            handle.write(body + "\n\n")
    print(f"dedupe: {len(kept)} modules written to {arguments.output}")


if __name__ == "__main__":
    main()
