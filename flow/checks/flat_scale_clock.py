import re
import sys


def clock_net(name):
    return name == "clk" or name.startswith("clknet_")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: flat_scale_clock.py INPUT.spef OUTPUT.spef FACTOR")
    source, target, text = sys.argv[1], sys.argv[2], sys.argv[3]
    factor = float(text)

    # NAME MAP
    with open(source) as handle:
        lines = handle.readlines()
    names = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            match = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
            if match:
                names[match.group(1)] = match.group(2).replace("\\", "")
            elif line.startswith("*") and not line.startswith("*NAME_MAP"):
                in_map = False

    # CAPACITANCE OF CLOCK NETS
    scaled = 0
    in_clock = False
    in_caps = False
    output = []
    for line in lines:
        words = line.split()
        if line.startswith("*D_NET"):
            name = names.get(words[1], words[1])
            in_clock = clock_net(name)
            in_caps = False
            if in_clock:
                scaled += 1
                words[2] = f"{float(words[2]) * factor:.6g}"
                line = " ".join(words) + "\n"
        elif line.startswith("*CAP"):
            in_caps = in_clock
        elif line.startswith("*"):
            in_caps = False
        elif in_caps and len(words) in (3, 4):
            words[-1] = f"{float(words[-1]) * factor:.6g}"
            line = " ".join(words) + "\n"
        output.append(line)

    if scaled == 0:
        sys.exit(f"no clock net found in {source}")
    with open(target, "w") as handle:
        handle.writelines(output)
    print(f"scaled the capacitance of {scaled} clock nets by {factor} into {target}")


if __name__ == "__main__":
    main()
