#!/usr/bin/env python3
# Scan capture weights and coverage

import argparse
import re
import sys

MAX_PROFILES = 8


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            number, *flops = line.split()
            chains.append((int(number), flops))
    return chains


def read_domains(path):
    domains = {}
    with open(path) as handle:
        for match in re.finditer(r"\+apb(\d+)=(\d)", handle.read()):
            domains[int(match.group(1))] = "apb_pclk" if match.group(2) == "1" else "clk"
    return domains


def read_rules(path):
    """Profile, chance of a 1 in percent and a name pattern, a rule a line."""
    rules = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split(None, 2)
            turn = re.fullmatch(r"(!?turn|above)(\d+)", fields[1]) if len(fields) == 3 else None
            if turn and int(turn.group(2)) < 16:
                mode = {"turn": 0x80, "!turn": 0xC0, "above": 0xA0}[turn.group(1)]
                chance = mode | int(turn.group(2))
            elif len(fields) == 3 and fields[1].isdigit() and int(fields[1]) <= 100:
                chance = int(fields[1])
            else:
                raise ValueError(f"{path} line {number}: expected a profile, a percentage or turn bit and a "
                                 f"pattern, got '{line}'")
            rules.append((fields[0], chance, re.compile(fields[2]), number))
    return rules


def read_constants(path):
    """Each listed flop and the reason of its group."""
    constants = {}
    reason = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("reason:"):
                reason = line[len("reason:"):].strip()
                continue
            if reason is None:
                raise ValueError(f"{path} line {number}: {line} comes before any reason")
            if line in constants:
                raise ValueError(f"{path} line {number}: {line} is listed twice")
            constants[line] = reason
    return constants


def weights(args):
    rules = read_rules(args.rules)
    chains = read_chains(args.chains)
    profiles = []
    for profile, _, _, _ in rules:
        if profile != "all" and profile not in profiles:
            profiles.append(profile)
    profiles = profiles or ["all"]
    if len(profiles) > MAX_PROFILES:
        raise ValueError(f"{args.rules} has {len(profiles)} profiles, the bench takes {MAX_PROFILES}")

    # each flop's chance in every profile, the first profile in the lowest byte
    used = set()
    biased = [0] * len(profiles)
    lines = []
    for _, flops in chains:
        for name in flops:
            chances = []
            for index, profile in enumerate(profiles):
                chance = 50
                for rule_profile, rule_chance, pattern, number in rules:
                    if rule_profile in ("all", profile) and pattern.search(name):
                        chance = rule_chance
                        used.add(number)
                        break
                chances.append(chance)
                biased[index] += chance != 50
            lines.append("".join(f"{chance:02x}" for chance in reversed(chances)) + "\n")
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    with open(args.plusargs, "w") as handle:
        handle.write(f"+profiles={len(profiles)}\n")
    for index, profile in enumerate(profiles):
        print(f"scan_coverage: profile {index} ({profile}) gives {biased[index]} of {len(lines)} flops their own "
              f"chance of a 1")

    # A rule that matches nothing is stale after a rename
    unused = [number for _, _, _, number in rules if number not in used]
    for number in unused:
        print(f"scan_coverage: FAIL rule on line {number} of {args.rules} matches no chain flop")
    print(f"scan_coverage: {'FAIL' if unused else 'pass'}, {len(rules)} rules in {len(profiles)} profiles")
    return 1 if unused else 0


def report(args):
    chains = read_chains(args.chains)
    domains = read_domains(args.plusargs)
    constants = read_constants(args.constants)
    with open(args.coverage) as handle:
        coverage = [line.strip() for line in handle if line.strip()]
    flops = sum(len(names) for _, names in chains)
    if len(coverage) != flops or any(entry not in ("00", "01", "10", "11") for entry in coverage):
        print(f"scan_coverage: FAIL {args.coverage} has {len(coverage)} entries for {flops} chain flops")
        return 1

    # judge every chain flop
    failures = []
    found = set()
    totals = [0, 0, 0]
    index = 0
    for number, names in chains:
        both = 0
        listed = 0
        for position, name in enumerate(names):
            fell, rose = coverage[index][0] == "1", coverage[index][1] == "1"
            index += 1
            if name in constants:
                found.add(name)
                listed += 1
                if fell and rose:
                    failures.append(f"chain {number} flop {position} ({name}) is listed as constant "
                                    f"but captured 0 and 1")
            elif fell and rose:
                both += 1
            else:
                seen = "captured only 0" if fell else "captured only 1" if rose else "changed in no capture"
                failures.append(f"chain {number} flop {position} ({name}) {seen} and is not listed as constant")
        print(f"scan_coverage: chain {number:2d} on {domains.get(number, 'none'):8s} {len(names):5d} flops, "
              f"{both:5d} captured 0 and 1, {listed:3d} listed constant")
        totals[0] += len(names)
        totals[1] += both
        totals[2] += listed
    print(f"scan_coverage: total {'':11s} {totals[0]:5d} flops, {totals[1]:5d} captured 0 and 1, "
          f"{totals[2]:3d} listed constant")

    # A listed name that is on no chain is stale after a rename
    for name in sorted(set(constants) - found):
        failures.append(f"{name} is listed as constant but is on no chain")

    for failure in failures[:args.reports]:
        print(f"scan_coverage: FAIL {failure}")
    if len(failures) > args.reports:
        print(f"scan_coverage: FAIL and {len(failures) - args.reports} more")
    unlisted = totals[0] - totals[1] - totals[2]
    if failures:
        print(f"scan_coverage: FAIL, {len(failures)} flops are neither covered nor correctly listed "
              f"({unlisted} did not capture both values and are not listed)")
        return 1
    print(f"scan_coverage: pass, every chain flop captured 0 and 1 or is listed in {args.constants}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    # per-flop chance of a 1, in chain order
    command = commands.add_parser("weights")
    command.add_argument("rules")
    command.add_argument("chains")
    command.add_argument("output")
    command.add_argument("plusargs")
    command.set_defaults(run=weights)

    # per-chain figures and the verdict
    command = commands.add_parser("report")
    command.add_argument("chains")
    command.add_argument("plusargs")
    command.add_argument("coverage")
    command.add_argument("constants")
    command.add_argument("--reports", type=int, default=20)
    command.set_defaults(run=report)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (OSError, ValueError, re.error) as error:
        print(f"scan_coverage: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
