import os
import re
import subprocess

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# cells with no logic, which the layout flow may leave in a netlist
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_\w+$")


class CheckFailed(Exception):
    pass


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path, errors="replace") as handle:
            for line in handle:
                match = re.match(r"\s*module\s+([A-Za-z_][\w$]*)", line)
                if match:
                    names.add(match.group(1))
    return names


def instantiated_modules(paths):
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for path in paths:
        with open(path, errors="replace") as handle:
            for line in handle:
                match = pattern.match(line)
                if match and match.group(1) not in KEYWORDS:
                    names.add(match.group(1))
    return names


def physical_stubs(netlists, models, stub_path):
    """Write empty modules for physical-only cells; fail on any other cell without a model."""
    missing = instantiated_modules(netlists) - defined_modules(list(netlists) + list(models))
    other = sorted(name for name in missing if not PHYSICAL_ONLY.match(name))
    if other:
        raise CheckFailed(f"no model for {', '.join(other[:8])}" + (" ..." if len(other) > 8 else ""))
    with open(stub_path, "w") as handle:
        for name in sorted(missing):
            handle.write(f"module {name} ();\nendmodule\n")
    return stub_path


def require_files(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CheckFailed(f"missing {path}")


def run_logged(command, log_path, timeout, cwd=None):
    """Run a command into a log file; return its exit code, or None after a time-out."""
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            return None
        except FileNotFoundError:
            raise CheckFailed(f"{command[0]} not found")
    return result.returncode


def newer(target, sources):
    if not os.path.exists(target):
        return False
    stamp = os.path.getmtime(target)
    return all(os.path.getmtime(source) < stamp for source in sources)


def bench_includes(design):
    """The bench's include folders of a design file, as Verilator flags, and the files in them
    (the port cases are included in the bench's host class)."""
    folders = design["bench"].get("inc", [])
    files = [os.path.join(folder, name) for folder in folders
             for name in sorted(os.listdir(folder)) if name.endswith(".svh")]
    return ["-I" + folder for folder in folders], files
