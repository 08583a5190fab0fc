# ----------------------------------------------------------------------
# sim_files.py
# Kit simulation models and simulator runs for checks
# ----------------------------------------------------------------------

import os
import re
import shlex
import subprocess
import time
from pathlib import Path

KIT = "ihp-sg13g2"
MACRO_NAME = re.compile(r"\b(RM_IHPSG13_\w+)\b")
MODULE_NAME = re.compile(r"^\s*module\s+(\w+)", re.M)
WORD = re.compile(r"\b\w+\b")


class CheckError(Exception):
    pass


def kit_folder(library):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    folder = Path(root) / KIT / "libs.ref" / library / "verilog"
    if not folder.is_dir():
        raise CheckError(f"no model folder {folder}")
    return folder


def cell_models():
    folder = kit_folder("sg13g2_stdcell")
    files = [folder / "sg13g2_udp.v", folder / "sg13g2_stdcell.v"]
    for path in files:
        if not path.is_file():
            raise CheckError(f"no cell model {path}")
    return files


def sram_models(sources):
    """Model files of the SRAM macros that the sources instantiate."""
    folder = kit_folder("sg13g2_sram")
    defined = {}
    texts = {}
    for path in sorted(folder.glob("*.v")):
        texts[path] = path.read_text(errors="replace")
        for name in MODULE_NAME.findall(texts[path]):
            defined[name] = path

    wanted = set()
    for source in sources:
        wanted.update(MACRO_NAME.findall(Path(source).read_text(errors="replace")))

    # the macro files instantiate a shared behavioural core
    files = []
    pending = sorted(wanted)
    while pending:
        name = pending.pop()
        if name not in defined:
            raise CheckError(f"no kit model for macro {name}")
        path = defined[name]
        if path in files:
            continue
        files.append(path)
        used = set(WORD.findall(texts[path])) & defined.keys()
        pending.extend(sorted(used - set(MODULE_NAME.findall(texts[path]))))
    return sorted(wanted), files


def write_file_list(path, files, defines=("FUNCTIONAL",)):
    lines = [f"+define+{name}" for name in defines]
    lines += [str(Path(item).resolve()) for item in files]
    Path(path).write_text("\n".join(lines) + "\n")


def simulate(command, file_list, top, plusargs, log, timeout=1200):
    """Runs the simulator; returns its exit code and the seconds taken."""
    words = shlex.split(command)
    if not words:
        raise CheckError("no simulator command given")
    words += ["-f", str(file_list), "--top", top] + [f"+{item}" for item in plusargs]
    start = time.monotonic()
    with open(log, "w") as output:
        output.write(" ".join(words) + "\n")
        output.flush()
        try:
            result = subprocess.run(words, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError as error:
            raise CheckError(f"simulator not found: {error}") from error
        except subprocess.TimeoutExpired as error:
            raise CheckError(f"simulation stopped after {timeout} s") from error
    return result.returncode, time.monotonic() - start
