#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# released_build_bad.py   Bad cases of the released build check
# ------------------------------------------------------------------------------
# Usage: released_build_bad.py [--cases 2.0] [options of checks/released_build.py]

import os
import re
import shutil
import subprocess
import sys
import tempfile

TREE = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(TREE, "checks", "released_build.py")
RELEASED_RECIPE = "\t$(PNR_CMD) -log $(BUILD_DIR)/cts.log flow/clock_tree.tcl\n"
GATED_RECIPE    = "\t$(PNR_CMD) -log $(BUILD_DIR)/cts.log flow/gated/clock_tree.tcl\n"


def flip_byte(path):
    data = bytearray(open(path, "rb").read())
    index = len(data) // 2
    while not chr(data[index]).isalpha():
        index += 1
    data[index] ^= 0x20
    open(path, "wb").write(data)


def change_byte(copy):
    flip_byte(os.path.join(copy, "flow", "clock_tree.tcl"))


def change_gated_byte(copy):
    flip_byte(os.path.join(copy, "flow", "gated", "clock_tree.tcl"))


def replace_recipe(copy, recipe):
    path = os.path.join(copy, "Makefile")
    text = open(path).read()
    if text.count(recipe) != 1:
        sys.exit("released_build_bad: the released clock tree recipe is not in the Makefile once")
    open(path, "w").write(text.replace(recipe, recipe.replace("cts.log", "cts_run.log")))


def change_recipe(copy):
    replace_recipe(copy, RELEASED_RECIPE)


def change_gated_recipe(copy):
    replace_recipe(copy, GATED_RECIPE)


# The 2.0 line's own make include exports a setting that the released
# settings script reads, so only the recipe environment changes.
def export_setting(copy):
    with open(os.path.join(copy, "tools", "gated.mk"), "a") as handle:
        handle.write("\nexport TGE_OPEN_GATES = 1\n")


def run_in_one_shell(copy):
    with open(os.path.join(copy, "tools", "gated.mk"), "a") as handle:
        handle.write("\n.ONESHELL:\n")


# The g4 build reads the 2.0 line's make include, but not the Makefile as a
# file, so its bad cases change the Makefile.
def export_setting_makefile(copy):
    with open(os.path.join(copy, "Makefile"), "a") as handle:
        handle.write("\nexport TGE_OPEN_GATES = 1\n")


def run_in_one_shell_makefile(copy):
    with open(os.path.join(copy, "Makefile"), "a") as handle:
        handle.write("\n.ONESHELL:\n")


def change_gated_file(copy):
    with open(os.path.join(copy, "flow", "gated", "floorplan.tcl"), "a") as handle:
        handle.write("\n")


def change_eco2_file(copy):
    with open(os.path.join(copy, "flow", "gated", "eco2.tcl"), "a") as handle:
        handle.write("\n")


# Name, change, exit status of the check, pattern of every failure line
CASES = [
    ("clock tree byte", change_byte, 1, r"FAIL file flow/clock_tree\.tcl differs"),
    ("released recipe", change_recipe, 1, r"FAIL command \d+ differs: .*cts_run\.log"),
    ("exported setting", export_setting, 1, r"FAIL environment TGE_OPEN_GATES "),
    ("one shell", run_in_one_shell, 1, r"FAIL environment \.ONESHELL "),
    ("2.0 file only", change_gated_file, 0, None),
    ("no release history", None, 2, r"FAIL cannot run: git .* archive .*not a valid object name"),
]

# The build of g4 against release 2.0
CASES_2_0 = [
    ("2.0 clock tree byte", change_gated_byte, 1, r"FAIL file flow/gated/clock_tree\.tcl differs"),
    ("2.0 recipe", change_gated_recipe, 1, r"FAIL command \d+ differs: .*cts_run\.log"),
    ("exported setting", export_setting_makefile, 1, r"FAIL environment TGE_OPEN_GATES "),
    ("one shell", run_in_one_shell_makefile, 1, r"FAIL environment \.ONESHELL "),
    ("ECO 2 file only", change_eco2_file, 0, None),
    ("no release history", None, 2, r"FAIL cannot run: git .* archive .*not a valid object name"),
]


def main():
    options = sys.argv[1:]
    cases = CASES
    if options[:2] == ["--cases", "2.0"]:
        options = options[2:]
        cases = CASES_2_0
    scratch = tempfile.mkdtemp(prefix="released_build_bad.")
    passed = True
    try:
        for name, change, expected_status, pattern in cases:
            copy = os.path.join(scratch, re.sub(r"\W+", "_", name))
            shutil.copytree(TREE, copy, symlinks=True, ignore=lambda folder, names:
                            {"build", ".git"} & set(names) if folder == TREE else set())
            repository = TREE
            if change:
                change(copy)
            else:
                repository = os.path.join(scratch, "empty")
                subprocess.run(["git", "init", "-q", repository], check=True)
            result = subprocess.run([sys.executable, CHECK, "--tree", copy, "--repository", repository, *options],
                                    capture_output=True, text=True, timeout=600)
            failures = [line for line in result.stdout.splitlines()
                        if line.startswith("FAIL ") and line not in ("FAIL commands", "FAIL files", "FAIL environment")
                        or line.startswith("released_build: FAIL cannot run")]
            failures = [re.sub(r"^released_build: ", "", line) for line in failures]
            caught = result.returncode == expected_status and (
                not failures if pattern is None else failures and all(re.search(pattern, line) for line in failures))
            print(f"released_build_bad: {name}: status {result.returncode}, {len(failures)} failures")
            for line in failures:
                print(f"    {line[:200]}")
            if not caught:
                print(f"released_build_bad: {name}: expected status {expected_status}"
                      + (f" and only failures like '{pattern}'" if pattern else " and no failure"))
                print(result.stdout + result.stderr)
                passed = False
    finally:
        shutil.rmtree(scratch, ignore_errors=True)
    print(f"released_build_bad: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
