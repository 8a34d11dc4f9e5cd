"""Two abstracts of the block compared pin by pin, obstructions and antenna figures aside."""

import re
import sys


def read(path):
    text = open(path).read()
    text = re.sub(r"^\s*OBS\s*$.*?^\s*END\s*$", "", text, flags=re.S | re.M)
    pins = {}
    antennas = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
        lines = [line.strip() for line in match.group(2).splitlines() if line.strip()]
        antennas[match.group(1)] = [line for line in lines if line.startswith("ANTENNA")]
        pins[match.group(1)] = [line for line in lines if not line.startswith("ANTENNA")]
    rest = re.sub(r"^\s*PIN (\S+)\s*$.*?^\s*END \1\s*$", "", text, flags=re.S | re.M)
    rest = [line.strip() for line in rest.splitlines() if line.strip()]
    return pins, antennas, rest


def main():
    before, after = (read(path) for path in sys.argv[1:3])
    problems = []
    if before[2] != after[2]:
        problems.append("the lines outside the pins differ")
    for name in sorted(set(before[0]) | set(after[0])):
        if name not in before[0] or name not in after[0]:
            problems.append(f"pin {name} is in one abstract only")
        elif before[0][name] != after[0][name]:
            problems.append(f"pin {name} differs")
    antenna = [name for name in sorted(set(before[1]) & set(after[1])) if before[1][name] != after[1][name]]
    print(f"lef-compare: {len(before[0])} and {len(after[0])} pins, antenna figures differ on {len(antenna)} pins")
    for problem in problems[:20]:
        print(f"lef-compare: {problem}")
    if problems or not before[0]:
        print("lef-compare: the abstracts differ outside obstructions and antenna figures")
        sys.exit(1)
    print("lef-compare: the abstracts differ only in obstructions and antenna figures")


if __name__ == "__main__":
    main()
