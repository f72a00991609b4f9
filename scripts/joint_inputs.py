#!/usr/bin/env python3
"""The timing-model writer's behind_joint_inputs attribute against the writer's own behaviour.

The writer can time the inputs of a gate that carry one signal either as switching together (its
default, which the views use) or one by one. It marks an output pin of the model with
behind_joint_inputs when the pin's timing depends on that choice. This check takes two models of
one layout, written with each choice, lists the output pins whose groups differ between them, and
requires the release's view to mark exactly those pins and to declare the attribute only if it
marks one. Input pins whose checks differ are listed but not marked, since the writer marks
outputs only.
"""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare_views import Unreadable, group_key, listing, read_liberty_tree  # noqa: E402

ATTRIBUTE = "behind_joint_inputs"


def cell_of(path):
    library = read_liberty_tree(path)
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path} holds {len(cells)} cells")
    return library, cells[0]


def pins_of(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for child in group.groups:
                if child.kind == "pin":
                    pins[child.args[0]] = child
    return pins


def direction(pin):
    return dict(pin.simple).get("direction", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--one-by-one", required=True, type=Path, help="model written with the inputs timed one by one")
    parser.add_argument("--together", required=True, type=Path, help="model written with the inputs switching together")
    parser.add_argument("--view", required=True, type=Path, help="the release's view of the same corner and mode")
    args = parser.parse_args()

    try:
        _, apart = cell_of(args.one_by_one)
        _, together = cell_of(args.together)
        view_library, view = cell_of(args.view)
    except (OSError, Unreadable) as error:
        print(f"joint inputs FAIL: {error}")
        return 1

    apart_pins, together_pins, view_pins = pins_of(apart), pins_of(together), pins_of(view)
    if set(apart_pins) != set(together_pins) or set(together_pins) != set(view_pins):
        print("joint inputs FAIL: the two models and the view do not hold the same pins")
        return 1
    if not apart_pins:
        print("joint inputs FAIL: the models hold no pins")
        return 1

    changed = sorted(name for name in together_pins
                     if group_key(apart_pins[name]) != group_key(together_pins[name]))
    outputs = [name for name in changed if direction(together_pins[name]) == "output"]
    inputs = [name for name in changed if direction(together_pins[name]) != "output"]
    marked = sorted(name for name, pin in view_pins.items()
                    if dict(pin.simple).get(ATTRIBUTE) == "true")
    declared = ("define", (ATTRIBUTE, "pin", "boolean")) in view_library.complex

    print(f"output pins whose timing depends on the choice: {len(outputs)} ({listing(outputs) or 'none'})")
    print(f"input pins whose checks depend on it, which the writer does not mark: {len(inputs)}")
    print(f"pins that {args.view.name} marks: {len(marked)} ({listing(marked) or 'none'}); "
          f"{'declared' if declared else 'not declared'}")

    faults = []
    if set(marked) - set(outputs):
        faults.append(f"marked but independent of the choice: {listing(sorted(set(marked) - set(outputs)))}")
    if set(outputs) - set(marked):
        faults.append(f"dependent on the choice but not marked: {listing(sorted(set(outputs) - set(marked)))}")
    if declared != bool(marked):
        faults.append("declared without a marked pin" if declared else "marked without the declaration")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print("joint inputs FAIL")
        return 1
    print("joint inputs PASS: the view marks exactly the outputs whose timing depends on the choice")
    return 0


if __name__ == "__main__":
    sys.exit(main())
