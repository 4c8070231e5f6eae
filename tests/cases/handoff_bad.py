# Bad hand-off sets for the consistency check

import os
import re
import sys

PORT = "out_ready"
SHIFT_UM = 2.0


def link_set(source, cell, target):
    os.makedirs(target, exist_ok=True)
    for name in os.listdir(source):
        if not (name.startswith(cell + ".") or name.startswith(cell + "_")):
            continue
        path = os.path.join(target, name)
        if os.path.lexists(path):
            os.remove(path)
        os.symlink(os.path.abspath(os.path.join(source, name)), path)


def replace(target, name, text):
    path = os.path.join(target, name)
    os.remove(path)
    with open(path, "w") as stream:
        stream.write(text)


def move_pin(source, cell, target):
    text = open(os.path.join(source, cell + ".lef")).read()
    found = re.search(rf"^  PIN {re.escape(PORT)}\n.*?^  END {re.escape(PORT)}\n", text, re.MULTILINE | re.DOTALL)
    if not found:
        sys.exit(f"bad case: {cell}.lef has no pin {PORT}")

    # Shift each rectangle of the pin along x
    def shifted(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.group(1).split())
        return f"RECT  {x0 + SHIFT_UM:.3f} {y0:g} {x1 + SHIFT_UM:.3f} {y1:g} ;"

    pin = re.sub(r"RECT\s+([-\d. ]+?)\s*;", shifted, found.group(0))
    replace(target, cell + ".lef", text[:found.start()] + pin + text[found.end():])
    print(f"bad case: {PORT} moved by {SHIFT_UM} um in {target}/{cell}.lef")


def drop_port(source, cell, target):
    name = cell + "_FF.lib"
    text = open(os.path.join(source, name)).read()
    start = text.find(f'pin("{PORT}")')
    if start < 0:
        sys.exit(f"bad case: {name} has no pin {PORT}")

    # Cut the pin's group up to its closing brace
    depth = 0
    end = text.index("{", start)
    while True:
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
        end += 1
    line_start = text.rfind("\n", 0, start) + 1
    replace(target, name, text[:line_start] + text[end + 2:])
    print(f"bad case: {PORT} left out of {target}/{name}")


def main():
    kind, source, cell, target = sys.argv[1:5]
    link_set(source, cell, target)
    {"move-pin": move_pin, "drop-port": drop_port}[kind](source, cell, target)


if __name__ == "__main__":
    main()
