"""Mean clock insertion of a partition pin, from its timing view.

The view's min and max clock tree path arcs on the pin give the earliest
and latest register clock arrival inside the partition; the middle of the
rising values is printed in the view's time unit.
"""
import re
import sys


def insertion(path, pin):
    text = open(path).read()
    start = re.search(r"pin\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(pin), text)
    if not start:
        sys.exit("no pin %s in %s" % (pin, path))
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                break
    body = text[start.end():index]
    values = {}
    for kind in ("min", "max"):
        arc = re.search(r"timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([0-9.eE+-]+)\"\)" % kind, body)
        if not arc:
            sys.exit("no %s_clock_tree_path arc on %s in %s" % (kind, pin, path))
        values[kind] = float(arc.group(1))
    return (values["min"] + values["max"]) / 2


if __name__ == "__main__":
    print("%.1f" % insertion(sys.argv[1], sys.argv[2]))
