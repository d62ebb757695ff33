import sys


def read_chains(path):
    lengths = {}
    counts = {}
    chain = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                if len(words) != 5 or not words[1].isdigit() or not words[4].isdigit():
                    sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
                chain = int(words[1])
                lengths[chain] = int(words[4])
                counts[chain] = 0
            elif chain is None or len(words) != 1:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
            else:
                counts[chain] += 1
    if not lengths:
        sys.exit(f"{path}: no chains")
    for chain, length in lengths.items():
        if counts[chain] != length:
            sys.exit(f"{path}: chain {chain} lists {counts[chain]} flops, its header says {length}")
    return lengths


# EXPECTED LENGTHS
# Top chain 4r+q passes the top's own flops and then tile chain q of each of the four tiles of row r.
tile = read_chains(sys.argv[1])
if len(sys.argv) == 2:
    expected = tile
else:
    top = read_chains(sys.argv[2])
    expected = {chain: length + 4 * tile[chain % 4] for chain, length in top.items()}

for chain in sorted(expected):
    print(f"+length{chain}={expected[chain]}")
