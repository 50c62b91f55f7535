# ============================================================================
# check_budgets.py
# Lane port budgets of the integration notes against the SDCs
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

COLUMNS = ["Mode", "Group", "Ports", "Input max", "Input min", "Output max", "Output min"]
FIGURES = {"Input max": ("input", "max"), "Input min": ("input", "min"),
           "Output max": ("output", "max"), "Output min": ("output", "min")}

parser = argparse.ArgumentParser()
parser.add_argument("--doc", default="doc/integration.rst")
parser.add_argument("--section", default="Port budgets")
parser.add_argument("--func-sdc", default="constraints/pce_lane_func.sdc")
parser.add_argument("--shift-sdc", default="constraints/pce_lane_shift.sdc")
arguments = parser.parse_args()


class Unreadable(Exception):
    pass


def verdict(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name:24s} {detail}")
    return 0 if ok else 1


# ----------------------------------------------------------------------------
# Budget table of the document
# ----------------------------------------------------------------------------

def section_lines(path, title):
    lines = Path(path).read_text().splitlines()
    for index, line in enumerate(lines[:-1]):
        underline = lines[index + 1]
        if re.fullmatch(r"(\d+\.)*\d*\.?\s*" + re.escape(title), line.strip()) and re.fullmatch(r"-{3,}", underline.strip()):
            body = []
            for later, text in enumerate(lines[index + 2:], index + 2):
                if later + 1 < len(lines) and re.fullmatch(r"[-=]{3,}", lines[later + 1].strip()) and text.strip() \
                        and not text.startswith("="):
                    break
                body.append(text)
            return body
    raise Unreadable(f"no section '{title}' in {path}")


def simple_table(lines):
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line.rstrip())]
    if len(borders) < 3:
        raise Unreadable("no simple table with a header in the section")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]

    def cells(line):
        return [line[start:end if index + 1 < len(spans) else None].strip() for index, (start, end) in enumerate(spans)]

    header = [" ".join(parts).strip() for parts in zip(*[cells(line) for line in lines[borders[0] + 1:borders[1]]])]
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        values = cells(line)
        if values[0] or not rows:
            rows.append(values)
        else:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], values)]
    return header, rows


def document_budgets():
    header, rows = simple_table(section_lines(arguments.doc, arguments.section))
    if header != COLUMNS:
        raise Unreadable(f"budget table columns are {header}, expected {COLUMNS}")
    budgets = {}
    for row in rows:
        entry = dict(zip(header, row))
        mode = entry["Mode"]
        group = entry["Group"].strip("`")
        for column, key in FIGURES.items():
            text = entry[column]
            if text in ("none", "-"):
                continue
            if not re.fullmatch(r"-?\d+(\.\d+)?", text):
                raise Unreadable(f"'{text}' in row {mode} {group}, column {column} is not a number of ps")
            budgets[(mode, group, *key)] = float(text)
    if not budgets:
        raise Unreadable("the budget table holds no figure")
    return budgets


# ----------------------------------------------------------------------------
# Delays of the SDC
# ----------------------------------------------------------------------------

def tcl_words(command):
    words, depth, current = [], 0, ""
    for character in command:
        if character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
        if character.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += character
    if current:
        words.append(current)
    return words


def tcl_value(word, variables):
    expression = re.fullmatch(r"\[expr\s+\{(.*)\}\]", word)
    text = expression.group(1) if expression else word
    text = re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), text)
    if not re.fullmatch(r"[\d.\s+\-*/()]+", text):
        raise Unreadable(f"can't evaluate '{word}'")
    return float(eval(text))


def port_group(word, direction):
    variable = re.fullmatch(r"\$(\w+)_(inputs|outputs)", word)
    if variable and variable.group(2) == f"{direction}s":
        return variable.group(1)
    if word in ("[all_inputs -no_clocks]", "[all_outputs]"):
        return "all"
    raise Unreadable(f"no port group for '{word}' in a set_{direction}_delay")


def sdc_budgets(path, mode):
    text = re.sub(r"\\\n", " ", Path(path).read_text())
    variables, budgets = {}, {}
    for line in text.splitlines():
        words = tcl_words(line.split("#")[0] if line.lstrip().startswith("#") else line)
        if len(words) == 3 and words[0] == "set":
            try:
                variables[words[1]] = str(tcl_value(words[2], variables))
            except Unreadable:
                pass
            continue
        if not words or words[0] not in ("set_input_delay", "set_output_delay"):
            continue
        direction = words[0][4:-6]
        sides = [side for side in ("max", "min") if f"-{side}" in words] or ["max", "min"]
        positional = []
        skip = False
        for word in words[1:]:
            if skip:
                skip = False
            elif word in ("-clock", "-reference_pin"):
                skip = True
            elif not word.startswith("-") and not word.startswith("{*}"):
                positional.append(word)
        if len(positional) != 2:
            raise Unreadable(f"can't read '{line.strip()}' in {path}")
        delay = tcl_value(positional[0], variables)
        group = port_group(positional[1], direction)
        for side in sides:
            budgets[(mode, group, direction, side)] = delay
    if not budgets:
        raise Unreadable(f"no port delay in {path}")
    return budgets


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

failed = 0
try:
    documented = document_budgets()
    constrained = {}
    for mode, path in (("func", arguments.func_sdc), ("shift", arguments.shift_sdc)):
        constrained.update(sdc_budgets(path, mode))
except (OSError, Unreadable) as error:
    print(f"FAIL {'read':24s} {error}")
    print("BUDGETS FAIL")
    sys.exit(1)

for key in sorted(set(documented) | set(constrained)):
    name = "_".join(key)
    if key not in documented:
        failed += verdict(False, name, f"{constrained[key]:g} ps in the SDC, missing from the table")
    elif key not in constrained:
        failed += verdict(False, name, f"{documented[key]:g} ps in the table, missing from the SDC")
    else:
        same = abs(documented[key] - constrained[key]) < 1e-6
        failed += verdict(same, name, f"table {documented[key]:g} ps, SDC {constrained[key]:g} ps")

print("BUDGETS PASS" if not failed else "BUDGETS FAIL")
sys.exit(1 if failed else 0)
