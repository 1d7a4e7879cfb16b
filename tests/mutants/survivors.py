# ============================================================================
# survivors.py
# Mutated RTL copies for the survivor proofs
# ============================================================================
"""Usage: survivors.py NAME OUT_DIR FILES..

Writes the mutant NAME of FILES into OUT_DIR and prints the mutant's file
list: each file that the mutant changes is replaced by its copy, and modules
that it adds are appended. Every edit must match exactly once.
"""

import os
import sys

# Survivor 10 inverts one product bit of one multiplier, so lane 0 gets its
# own copies of the two multiplier modules
LANE_ZERO_MULTIPLIER = """      if (lane == 0) begin : flipped
        mie_clmul64_flip u_multiplier (
            .a      (word_q),
            .b      (power),
            .product(product)
        );
      end else begin : plain
        mie_clmul64 u_multiplier (
            .a      (word_q),
            .b      (power),
            .product(product)
        );
      end
"""

PLAIN_MULTIPLIER = """      mie_clmul64 u_multiplier (
          .a      (word_q),
          .b      (power),
          .product(product)
      );
"""

# name: list of (file, old text, new text); a file whose name is not among
# FILES is a new module made from the named original
MUTANTS = {
    "6": [
        ("mie_request_pipe.v",
         "(alloc_q && spare_line == alloc_line_q)",
         "(alloc_q && spare_line != alloc_line_q)"),
    ],
    "10": [
        ("mie_clmul32_flip.v:mie_clmul32.v",
         "module mie_clmul32 (",
         "module mie_clmul32_flip ("),
        ("mie_clmul32_flip.v:mie_clmul32.v",
         "assign product[degree] = ^terms;",
         "assign product[degree] = ^terms ^ (degree == 6);"),
        ("mie_clmul64_flip.v:mie_clmul64.v",
         "module mie_clmul64 (",
         "module mie_clmul64_flip ("),
        ("mie_clmul64_flip.v:mie_clmul64.v",
         "mie_clmul32 u_high (",
         "mie_clmul32_flip u_high ("),
        ("mie_hash_lanes.v", PLAIN_MULTIPLIER, LANE_ZERO_MULTIPLIER),
    ],
    "90": [
        ("mie_meta_cache.v",
         "if (!victim_valid_ways[offset] && !victim_pins[offset]) begin",
         "if (!victim_valid_ways[offset]) begin"),
    ],
    # Survivor 92 ORs its select into the walker's match of W_FILL_FETCH
    # where that match picks the next memory_node. The four other states
    # that assign memory_node come later in the same priority chain and keep
    # their own value; in every other state the register takes the value of
    # the W_FILL_FETCH item, which sets it while parent_counter is not zero.
    "92": [
        ("mie_walker.v",
         "    end else begin\n"
         "      case (state)\n"
         "\n"
         "        // Lookup of the group\n",
         "    end else begin\n"
         "      if (parent_counter != 56'd0 && state != W_MAC_ZERO &&\n"
         "          state != E_CAPTURE && state != E_DIRECT_START &&\n"
         "          state != E_VICTIM_WRITE)\n"
         "        memory_node <= 1'b1;\n"
         "      case (state)\n"
         "\n"
         "        // Lookup of the group\n"),
    ],
    # Known to change the victim: the round-robin search ignores pins
    "bad": [
        ("mie_meta_cache.v",
         "if (!victim_pins[candidate]) begin",
         "if (1'b1) begin"),
    ],
}


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in MUTANTS:
        sys.exit(__doc__)
    name, out_dir, files = sys.argv[1], sys.argv[2], sys.argv[3:]
    by_base = {os.path.basename(path): path for path in files}
    os.makedirs(out_dir, exist_ok=True)

    # Edits in order, each on the latest text of its file
    texts = {}
    for target, old, new in MUTANTS[name]:
        out_name, _, source = target.partition(":")
        source = source or out_name
        if source not in by_base:
            sys.exit(f"survivors.py: {source} is not among the files")
        text = texts.get(out_name)
        if text is None:
            with open(by_base[source]) as handle:
                text = handle.read()
        count = text.count(old)
        if count != 1:
            sys.exit(f"survivors.py: mutant {name}: {count} matches in {out_name}")
        texts[out_name] = text.replace(old, new)

    for out_name, text in texts.items():
        with open(os.path.join(out_dir, out_name), "w") as handle:
            handle.write(text)

    listed = [os.path.join(out_dir, os.path.basename(path)) if os.path.basename(path) in texts
              else path for path in files]
    listed += [os.path.join(out_dir, out_name) for out_name in texts if out_name not in by_base]
    print("\n".join(listed))


if __name__ == "__main__":
    main()
