#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# released_build.py   Released builds against their release commit
# ------------------------------------------------------------------------------

import argparse
import difflib
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
import time

RELEASE = "e28ea4f"
GOALS = "final,eco1"
KEPT_ENVIRONMENT = ["PATH", "HOME", "TMPDIR", "TERM", "FLOW_HOME", "PDK_ROOT", "PYTHON_EXE"]
MAKE_VARIABLES = {"MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKE_TERMOUT", "MAKE_TERMERR"}
SCANNED = (".tcl", ".py", ".sdc", ".mk", ".sh")
SHELL_OPERATORS = {"|", "||", "&&", ";", "&", ">", ">>", "<", "2>&1"}
SPECIAL_TARGETS = (".ONESHELL", ".POSIX", ".IGNORE", ".SILENT", ".NOTPARALLEL", ".DELETE_ON_ERROR",
                   ".EXPORT_ALL_VARIABLES", ".SECONDEXPANSION", ".DEFAULT", ".SUFFIXES")
TIMEOUT = 300

# Ends of the chains, which every listing must reach
LAYOUTS = "build/flow/final.def,build/flow/final.gds,build/eco1/flow/final.def,build/eco1/flow/final.gds"

# The environment target prints the shell settings with the exported
# variables, and the make database gives the special targets, since a change
# of any of them reaches every recipe.
ENVIRONMENT_RULE = ("released-build-environment: ; "
                    "@printf '%s\\0' 'SHELL=$(SHELL)' '.SHELLFLAGS=$(.SHELLFLAGS)'; env -0")


class RunFailure(Exception):
    pass


def run(command, folder, environment, text=True):
    try:
        result = subprocess.run(command, cwd=folder, env=environment, capture_output=True,
                                text=text, timeout=TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise RunFailure(f"{command[0]}: {error}")
    if result.returncode != 0:
        message = result.stderr if text else result.stderr.decode(errors="replace")
        raise RunFailure(f"{' '.join(command[:4])} ... exited {result.returncode} in {folder}: "
                         + " ".join(message.strip().splitlines()[-3:]))
    return result.stdout


# ------------------------------------------------------------------------------
# Scratch trees
# ------------------------------------------------------------------------------

# Both trees get a build folder of their own in the scratch area, so that no
# dry run can reach the real build folder. The tree under test is linked entry
# by entry rather than copied.
def prepare(scratch, repository, release_commit, tree, environment):
    release = os.path.join(scratch, "release")
    current = os.path.join(scratch, "current")
    os.makedirs(release)
    os.makedirs(current)

    # A shallow clone lacks the release commit: its history is fetched first.
    found = subprocess.run(["git", "-C", repository, "cat-file", "-e", release_commit + "^{commit}"],
                           env=environment, capture_output=True)
    shallow = subprocess.run(["git", "-C", repository, "rev-parse", "--is-shallow-repository"],
                             env=environment, capture_output=True, text=True)
    if found.returncode != 0 and shallow.stdout.strip() == "true":
        run(["git", "-C", repository, "fetch", "--quiet", "--unshallow"], scratch, environment)

    archive = run(["git", "-C", repository, "archive", release_commit], scratch, environment, text=False)
    try:
        subprocess.run(["tar", "-x", "-C", release], input=archive, check=True,
                       capture_output=True, timeout=TIMEOUT)
    except (OSError, subprocess.SubprocessError) as error:
        raise RunFailure(f"tar: {error}")

    for name in os.listdir(tree):
        if name not in ("build", ".git"):
            os.symlink(os.path.join(tree, name), os.path.join(current, name))

    roots = {}
    for side, root, origin in (("release", release, release), ("current", current, tree)):
        build = os.path.join(scratch, "build_" + side)
        os.makedirs(build)
        link = os.path.join(root, "build")
        if os.path.islink(link) or os.path.isfile(link):
            os.remove(link)
        elif os.path.isdir(link):
            shutil.rmtree(link)
        os.symlink(build, link)
        roots[side] = (root, build, origin)
    return roots


def neutral(text, root, build, origin):
    for path, mark in sorted({(os.path.realpath(build), "<build>"), (build, "<build>"),
                              (os.path.realpath(origin), "<tree>"), (root, "<tree>")},
                             key=lambda pair: -len(pair[0])):
        text = text.replace(path, mark)
    return text


# ------------------------------------------------------------------------------
# Dry run
# ------------------------------------------------------------------------------

def make_words(command):
    try:
        words = shlex.split(command)
    except ValueError:
        return None
    return words if words and os.path.basename(words[0]) == "make" else None


# A recipe runs under make -n only where its own text holds $(MAKE). A
# sub-make called through another variable (ECO1_MAKE) is printed and not
# run, so it is run here, with every build file that the listing named before
# it held as old (-o), since the real build has made them by then. Files that
# the listing did not name are listed again, which both trees share.
def listing(root, environment, words, nested=False):
    output = run(["make", "-n", "-B", *words], root, environment)
    commands = []
    for line in output.splitlines():
        if commands and commands[-1].endswith("\\"):
            commands[-1] += "\n" + line
        else:
            commands.append(line)

    result = []
    level = 0
    for index, command in enumerate(commands):
        if re.match(r"make\[\d+\]: Entering directory", command):
            level += 1
            continue
        if re.match(r"make\[\d+\]: Leaving directory", command):
            level -= 1
            continue
        if re.match(r"make(\[\d+\])?: .*(is up to date|Nothing to be done)", command):
            raise RunFailure(f"a goal of the dry run was not listed: {command}")
        result.append(command)
        sub_make = make_words(command)
        following = commands[index + 1] if index + 1 < len(commands) else ""
        if not sub_make or re.match(r"make\[\d+\]: Entering directory", following):
            continue
        if level or nested:
            raise RunFailure(f"a nested sub-make is not followed: {command[:120]}")
        if SHELL_OPERATORS & set(sub_make):
            raise RunFailure(f"a sub-make line with shell operators is not followed: {command[:120]}")
        made = sorted({token for line in result[:-1] for token in re.findall(r"[\w.+/-]+", line)
                       if token.startswith("build/")})
        old = [word for path in made for word in ("-o", path)]
        result += listing(root, environment, old + sub_make[1:], nested=True)
    return result


def environments(root, environment, commands):
    contexts = {()}
    for command in commands:
        words = make_words(command)
        if words:
            contexts.add(tuple(word for word in words[1:] if "=" in word and not word.startswith("-")))
    result = {}
    for context in sorted(contexts):
        output = run(["make", "-s", "--eval", ENVIRONMENT_RULE, *context, "released-build-environment"],
                     root, environment)
        pairs = [entry.split("=", 1) for entry in output.split("\0") if "=" in entry]
        values = {name: value for name, value in pairs if name not in MAKE_VARIABLES}

        database = run(["make", "-p", "-n", "--eval", ENVIRONMENT_RULE, *context, "released-build-environment"],
                       root, environment)
        for block in database.split("\n\n"):
            lines = [line for line in block.splitlines() if not line.startswith("#")]
            if lines and lines[0].split(":")[0] in SPECIAL_TARGETS:
                values[lines[0].split(":")[0]] = "\n".join(line for line in lines if not line.startswith(" "))

        label = f"{context[0]} and {len(context) - 1} more settings" if context else "top level"
        result[label if label not in result else f"{label} ({len(result)})"] = values
    return result


# ------------------------------------------------------------------------------
# Files that the builds read
# ------------------------------------------------------------------------------

# ECO 1's source copy takes the whole tb/ folder, but the e1 layout reads
# only the bench that eco/tb.patch changes (its stamp hashes it), so the
# other benches there are no input of the released builds.
PARTLY_READ = {"tb": ["tb/tge_tb.sv"]}


def repository_files(tree, release, token, folder="", folders=True):
    token = token.replace("<tree>/", "").lstrip("/")
    for candidate in (token, os.path.join(folder, token)):
        path = os.path.normpath(candidate)
        if path.startswith("..") or path == "." or path.split("/")[0] in ("build", ".git"):
            continue
        found = set()
        for root in (tree, release):
            full = os.path.join(root, path)
            if os.path.isfile(full):
                found.add(path)
            elif folders and path in PARTLY_READ:
                found |= set(PARTLY_READ[path])
            elif folders and os.path.isdir(full):
                for folder_path, _, names in os.walk(full):
                    found |= {os.path.relpath(os.path.join(folder_path, name), root) for name in names
                              if "__pycache__" not in folder_path}
        if found:
            return found
    return set()


# Every file that the listing names, and every file that those name in
# their own lines (source, read_sdc, imports), followed until no new one
# turns up. Comment lines are skipped, so a note that cites a document
# does not pull it in.
def read_files(tree, release, commands):
    named = {}
    for command in commands:
        for token in re.findall(r"[\w.+/<>-]+", command):
            for path in repository_files(tree, release, token):
                named.setdefault(path, "the command listing")

    queue = sorted(named)
    while queue:
        path = queue.pop()
        if not path.endswith(SCANNED):
            continue
        for root in (tree, release):
            try:
                with open(os.path.join(root, path), errors="replace") as handle:
                    text = handle.read()
            except OSError:
                continue
            lines = [line for line in text.splitlines() if not line.lstrip().startswith("#")]
            tokens = re.findall(r"[\w.+/-]+", "\n".join(lines))
            if path.endswith(".py"):
                tokens += [name + ".py" for name in re.findall(r"^\s*(?:from|import)\s+(\w+)", text, re.M)]
            for token in tokens:
                for found in repository_files(tree, release, token, os.path.dirname(path), folders=False):
                    if found not in named:
                        named[found] = path
                        queue.append(found)
    return named


def content(root, path):
    try:
        with open(os.path.join(root, path), "rb") as handle:
            return handle.read()
    except OSError:
        return None


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def difference(old, new):
    old_words, new_words = old.split(), new.split()
    start = 0
    while start < min(len(old_words), len(new_words)) and old_words[start] == new_words[start]:
        start += 1
    window = slice(max(0, start - 3), start + 4)
    return f"release '{' '.join(old_words[window])}' current '{' '.join(new_words[window])}'"


def compare_commands(released, current):
    failures = []
    matcher = difflib.SequenceMatcher(None, released, current, autojunk=False)
    for kind, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        if kind == "equal":
            continue
        pairs = list(zip(released[old_start:old_end], current[new_start:new_end]))
        for offset, (old, new) in enumerate(pairs):
            failures.append(f"FAIL command {new_start + offset + 1} differs: {difference(old, new)}")
        for old in released[old_start + len(pairs):old_end]:
            failures.append(f"FAIL command only in the release: {old[:160]}")
        for new in current[new_start + len(pairs):new_end]:
            failures.append(f"FAIL command only in the current tree: {new[:160]}")
    return failures


def compare_environments(released, current, allowed, texts):
    failures = []
    notes = set()
    for context in sorted(set(released) | set(current)):
        old, new = released.get(context), current.get(context)
        if old is None or new is None:
            failures.append(f"FAIL environment of the sub-make {context} exists in one tree only")
            continue
        for name in sorted(set(old) | set(new)):
            if old.get(name) == new.get(name):
                continue
            if name in allowed and not any(re.search(rf"\b{re.escape(name)}\b", text) for text in texts):
                notes.add(name)
                continue
            failures.append(f"FAIL environment {name} ({context}): release {old.get(name)!r} "
                            f"current {new.get(name)!r}")
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description="Released builds against their release commit")
    parser.add_argument("--tree", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--repository", help="git repository that holds the release (default: the tree)")
    parser.add_argument("--release", default=RELEASE, help=f"commit of the release (default: {RELEASE})")
    parser.add_argument("--goals", default=GOALS, help=f"comma-separated make goals (default: {GOALS})")
    parser.add_argument("--layouts", default=LAYOUTS, help="comma-separated files that every listing must make")
    parser.add_argument("--allow-environment", default="",
                        help="comma-separated exported variables that may differ, if no read file names them")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    tree = os.path.realpath(arguments.tree)
    repository = arguments.repository or tree
    allowed = {name for name in arguments.allow_environment.split(",") if name}
    goals = [goal for goal in arguments.goals.split(",") if goal]
    layouts = [path for path in arguments.layouts.split(",") if path]
    started = time.time()

    # The dry runs get only what the CI entry point sets, because a caller's
    # MAKEFLAGS or exported BUILD_DIR (the 2.0 line's, say) would steer them.
    environment = {name: os.environ[name] for name in KEPT_ENVIRONMENT if name in os.environ}
    environment["LC_ALL"] = "C"

    scratch = tempfile.mkdtemp(prefix="released_build.")
    try:
        if not os.path.isdir(os.path.join(environment.get("FLOW_HOME", "/nonexistent"), "platforms")):
            raise RunFailure("FLOW_HOME does not name the flow with its kits")
        roots = prepare(scratch, repository, arguments.release, tree, environment)
        commands, contexts = {}, {}
        for side, (root, build, origin) in roots.items():
            raw = listing(root, environment, goals)
            if os.listdir(build):
                raise RunFailure(f"the dry run wrote into its build folder: {os.listdir(build)}")
            missing = [path for path in layouts if not any(path in command for command in raw)]
            if missing:
                raise RunFailure(f"the {side} listing does not make {' '.join(missing)}")
            commands[side] = [neutral(command, root, build, origin) for command in raw]
            contexts[side] = {context: {name: neutral(value, root, build, origin) for name, value in values.items()}
                              for context, values in environments(root, environment, raw).items()}
        release_root = roots["release"][0]
        named = read_files(tree, release_root, commands["release"] + commands["current"])
        contents = {path: (content(release_root, path), content(tree, path)) for path in named}
    except RunFailure as error:
        print(f"released_build: FAIL cannot run: {error}")
        return 2
    finally:
        shutil.rmtree(scratch, ignore_errors=True)

    # Commands
    failures = compare_commands(commands["release"], commands["current"])
    command_failures = len(failures)

    # Files
    texts = []
    for path in sorted(named):
        old, new = contents[path]
        texts.append((new or old or b"").decode(errors="replace"))
        if old == new:
            continue
        state = "is missing" if new is None else "is new" if old is None else "differs"
        failures.append(f"FAIL file {path} {state} (named by {named[path]})")
    file_failures = len(failures) - command_failures

    # Environment
    environment_failures, notes = compare_environments(contexts["release"], contexts["current"], allowed, texts)
    failures += environment_failures

    folders = {}
    for path in named:
        folders[path.split("/")[0]] = folders.get(path.split("/")[0], 0) + 1
    print(f"released_build: release {arguments.release}, tree {tree}")
    print(f"released_build: {len(commands['release'])} commands of make -n -B {' '.join(goals)} compared")
    print(f"released_build: {len(named)} files compared: "
          + ", ".join(f"{folder} {count}" for folder, count in sorted(folders.items())))
    print(f"released_build: {len(contexts['release'])} recipe environments compared: "
          + "; ".join(sorted(contexts["release"], key=len)))
    if arguments.verbose:
        for path in sorted(named):
            print(f"  {path:40} {named[path]}")
    if notes:
        print(f"released_build: exported variables allowed to differ: {' '.join(sorted(notes))}")
    for failure in failures:
        print(failure)
    print(f"{'FAIL' if command_failures else 'PASS'} commands")
    print(f"{'FAIL' if file_failures else 'PASS'} files")
    print(f"{'FAIL' if environment_failures else 'PASS'} environment")
    print(f"released_build: {'FAIL' if failures else 'PASS'} in {time.time() - started:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
