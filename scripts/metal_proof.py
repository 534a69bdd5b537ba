#!/usr/bin/env python3
"""Proves that nets of a routed netlist compute the functions that a metal-only patch reuses them for.

Each claim names a net and gives its function of register outputs. The net's cone is traced back to
register outputs, and the cone and the claim are evaluated on every assignment of the registers they
read, so a passing claim is a proof over those registers. A register's QN output holds the complement
of the register (synthesis keeps register polarity). Exit 0 when every claim holds, 1 when one fails,
2 when a claim cannot be decided (an unread line, an unknown register or net, a cone that reaches a
leaf that no declared register drives, or too many leaves to enumerate).
"""

import argparse
import re
import sys

from netlist_logic import Netlist, exhaustive_patterns, read_liberty_functions

MOST_LEAVES = 24


class Vector:
    """A register or expression as a list of bit patterns, least significant bit first."""

    def __init__(self, bits, mask):
        self.bits = bits
        self.mask = mask

    def _other(self, other):
        if isinstance(other, Vector):
            return other
        return Vector([self.mask if (other >> i) & 1 else 0 for i in range(len(self.bits))], self.mask)

    def __eq__(self, other):
        other = self._other(other)
        result = self.mask
        for a, b in zip(self.bits, other.bits):
            result &= ~(a ^ b) & self.mask
        return Vector([result], self.mask)

    def __ne__(self, other):
        return ~(self == other)

    def __invert__(self):
        return Vector([~b & self.mask for b in self.bits], self.mask)

    def __and__(self, other):
        other = self._other(other)
        return Vector([a & b for a, b in zip(self.bits, other.bits)], self.mask)

    def __or__(self, other):
        other = self._other(other)
        return Vector([a | b for a, b in zip(self.bits, other.bits)], self.mask)

    def __xor__(self, other):
        other = self._other(other)
        return Vector([a ^ b for a, b in zip(self.bits, other.bits)], self.mask)

    def __getitem__(self, index):
        return Vector([self.bits[index]], self.mask)

    __hash__ = None


def read_claims(path):
    registers = {}
    claims = []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        found = re.match(r"register\s+(\w+)\s+(\S+)\s+(\d+)$", line)
        if found:
            name, pattern, width = found.group(1), found.group(2), int(found.group(3))
            registers[name] = [pattern.replace("{}", str(bit)) for bit in range(width)] if "{}" in pattern \
                else [pattern]
            continue
        found = re.match(r"net\s+(\S+)\s*=\s*(.+)$", line)
        if found:
            claims.append((number, found.group(1), found.group(2)))
            continue
        raise SyntaxError("%s:%d: unread line: %s" % (path, number, raw.rstrip()))
    return registers, claims


def prove(netlist, registers, net, expression):
    """Returns (holds, number of registers bits enumerated, counterexample or None)."""
    qn = {}
    for name, instances in registers.items():
        for bit, instance in enumerate(instances):
            if instance not in netlist.instances:
                raise LookupError("no register %s" % instance)
            qn[(name, bit)] = netlist.instances[instance][1].get("QN")
            if qn[(name, bit)] is None:
                raise LookupError("register %s has no QN net" % instance)
    leaf_of = {leaf: key for key, leaf in qn.items()}
    if net not in netlist.driver:
        raise LookupError("no driven net %s" % net)
    _, leaves = netlist.cone(net)
    strange = [leaf for leaf in leaves if leaf not in leaf_of]
    if strange:
        raise LookupError("the cone of %s reaches %s, which no declared register drives" % (net, strange[0]))
    used = {name for name in registers if re.search(r"\b%s\b" % name, expression)}
    variables = sorted(set(leaves) | {qn[(name, bit)] for name in used for bit in range(len(registers[name]))})
    if len(variables) > MOST_LEAVES:
        raise OverflowError("%s reads %d register bits, more than %d" % (net, len(variables), MOST_LEAVES))
    patterns, width = exhaustive_patterns(variables)
    mask = (1 << width) - 1
    values = {name: Vector([~patterns[qn[(name, bit)]] & mask if qn[(name, bit)] in patterns else 0
                            for bit in range(len(registers[name]))], mask) for name in registers}
    claimed = eval(expression, {"__builtins__": {}}, values)
    claimed = claimed.bits[0] if isinstance(claimed, Vector) else (mask if claimed else 0)
    actual = netlist.evaluate([net], {leaf: patterns[leaf] for leaf in leaves}, width)[0]
    differ = (claimed ^ actual) & mask
    if not differ:
        return True, len(variables), None
    index = (differ & -differ).bit_length() - 1
    example = {"%s[%d]" % leaf_of[v]: 1 - ((index >> i) & 1) for i, v in enumerate(variables)}
    return False, len(variables), example


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("claims")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    options = parser.parse_args()
    try:
        registers, claims = read_claims(options.claims)
        if not claims:
            raise SyntaxError("%s holds no claim" % options.claims)
        functions, inputs = read_liberty_functions(options.lib)
        netlist = Netlist(options.netlist, options.top, functions, inputs)
    except (OSError, SyntaxError, ValueError) as error:
        print("METAL PROOF ERROR: %s" % error)
        return 2
    failed = 0
    for number, net, expression in claims:
        try:
            holds, count, example = prove(netlist, registers, net, expression)
        except (LookupError, OverflowError, SyntaxError, NameError) as error:
            print("METAL PROOF ERROR: line %d: %s" % (number, error))
            return 2
        if holds:
            print("proved %s = %s (every assignment of %d register bits)" % (net, expression, count))
        else:
            failed += 1
            shown = ", ".join("%s=%d" % item for item in sorted(example.items()))
            print("FAIL %s = %s: differs at %s" % (net, expression, shown))
    if failed:
        print("METAL PROOF FAIL: %d of %d claims do not hold" % (failed, len(claims)))
        return 1
    print("METAL PROOF PASS: %d claims hold" % len(claims))
    return 0


if __name__ == "__main__":
    sys.exit(main())
