#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain list of the base layout")
    parser.add_argument("--record", required=True, help="record of the patch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = [line.split() for line in open(args.chains) if line.strip()]
    by_input = {chain[1]: chain for chain in chains}
    record = json.load(open(args.record))
    unlinked = []
    for register in record["registers"]:
        if not register.get("chain"):
            unlinked.append(register["register"])
            continue
        chain = by_input.get(register["chain"])
        if chain is None:
            sys.exit(f"eco chains: no chain {register['chain']} for {register['register']}")
        flops = chain[3:]
        if register["scan_sibling"] not in flops:
            sys.exit(f"eco chains: {register['scan_sibling']} is not on {register['chain']}")
        chain.insert(3 + flops.index(register["scan_sibling"]) + 1, register["spare"])
    with open(args.out, "w") as out:
        for chain in chains:
            out.write(" ".join(chain) + "\n")
    print(f"eco chains: {len(record['registers']) - len(unlinked)} spare flops linked, unlinked: {unlinked or 'none'}")


if __name__ == "__main__":
    main()
