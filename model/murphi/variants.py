#!/usr/bin/env python3
"""Broken variants of the Murphi models"""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

WRITE_BACK = "if popped & !popped_last & !loaded[popped_queue] then"
BYPASS = "bypass := popped & popped_queue = q & !popped_last;"
PATH_CHANGE = "if !decided.drop | !fence_clear() then"
FENCE_COUNT = """  if fence[p][path] > 0 then
    fence[p][path] := fence[p][path] - 1;
  end;"""
SAMPLE_AT_LANDING = """    for path : path_t do
      fence[p][path] := travel_count[p][path];
    end;
  end;
  pending := false;"""
EGRESS_STEP = """  (list_count > 0 | spilled_count > 0)
  & !(list_count"""

# name, model, error it must report, replacements
VARIANTS = [
    # link manager pipeline
    ("last_pop_writes_head", "link_pipeline",
     'invariant "queue lists" failed',
     [(WRITE_BACK, "if popped & !loaded[popped_queue] then")]),
    ("write_back_beats_head_load", "link_pipeline",
     'invariant "queue lists" failed',
     [(WRITE_BACK, "if popped & !popped_last then")]),
    ("append_sees_count_before_pop", "link_pipeline",
     "next table read and written at one address",
     [("      if count[request.queue] = 0 then",
       "      if count[request.queue] + (took & q = request.queue ? 1 : 0) = 0 then")]),
    ("bypass_after_last_pop", "link_pipeline",
     "pop takes a stale head",
     [(BYPASS, "bypass := popped & popped_queue = q;")]),
    ("no_back_to_back_bypass", "link_pipeline",
     "pop breaks packet order",
     [(BYPASS, "bypass := false;")]),
    ("bypass_metadata_from_head", "link_pipeline",
     "pop returns the wrong metadata",
     [("pop_meta := read_data.meta;", "pop_meta := head_meta[q];")]),
    ("release_popped_cell", "link_pipeline",
     'invariant "ownership" failed',
     [("free_list[free_count] := flight[0];",
       "if took then free_list[free_count] := pop_id; else free_list[free_count] := flight[0]; end;")]),
    ("retire_waits_for_pop", "link_pipeline",
     'invariant "one write pending" failed',
     [("  if write_count > 0 then\n    request := writes[0];",
       "  if write_count > 0 & !popped then\n    request := writes[0];")]),
    ("release_only_with_pop", "link_pipeline",
     "deadlock",
     [("  if release then", "  if release & took then")]),

    # epoch switch
    ("switch_without_drop", "epoch_switch",
     'invariant "no packet behind the egress epoch" failed',
     [(PATH_CHANGE, "if !fence_clear() then")]),
    ("switch_without_drop_egress_waits", "epoch_switch",
     'liveness property "drain" violated',
     [(PATH_CHANGE, "if !fence_clear() then"),
      (EGRESS_STEP, """  ((list_count > 0 & list_epoch >= 2) | (spilled_count > 0 & spilled[0].epoch >= 2))
  & !(list_count""")]),
    ("no_fence", "epoch_switch",
     'invariant "no packet behind the egress epoch" failed',
     [(PATH_CHANGE, "if !decided.drop then")]),
    ("one_count_per_port", "epoch_switch",
     'invariant "no packet behind the egress epoch" failed',
     [(FENCE_COUNT, """  if fence[p][path] > 0 then
    fence[p][path] := fence[p][path] - 1;
  elsif fence[p][other(path)] > 0 then
    fence[p][other(path)] := fence[p][other(path)] - 1;
  end;""")]),
    ("sample_at_decision", "epoch_switch",
     'invariant "no packet behind the egress epoch" failed',
     [(SAMPLE_AT_LANDING, """  end;
  pending := false;"""),
      ("  pending := true;\nend;", """  pending := true;
  for p : port_t do
    for path : path_t do
      fence[p][path] := travel_count[p][path];
    end;
  end;
end;""")]),
    ("on_chip_with_list_not_empty", "epoch_switch",
     'invariant "list holds one epoch" failed',
     [("if path = ONCHIP & list_count != 0 then", "if false then")]),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: variants.py OUTPUT_DIR")
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)

    # write each variant and fail on any pattern that does not match exactly once
    manifest = []
    for name, model, expected, edits in VARIANTS:
        with open(os.path.join(HERE, model + ".m")) as f:
            text = f.read()
        for old, new in edits:
            found = text.count(old)
            if found != 1:
                sys.exit("variant %s: %d matches for %r" % (name, found, old))
            text = text.replace(old, new)
        path = os.path.join(out, name + ".m")
        with open(path, "w") as f:
            f.write(text)
        manifest.append("%s\t%s\t%s" % (name, path, expected))
        print("variant %s: written from %s" % (name, model))

    with open(os.path.join(out, "manifest.txt"), "w") as f:
        f.write("\n".join(manifest) + "\n")


if __name__ == "__main__":
    main()
