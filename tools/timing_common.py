# -----------------------------------------------------------------------------
# timing_common.py : shared setup of the project's own timing checks
# -----------------------------------------------------------------------------
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import time
from pathlib import Path

ROOT        = Path(__file__).resolve().parent.parent
FLOW_HOME   = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM    = FLOW_HOME / "platforms" / "asap7"
NLDM        = PLATFORM / "lib" / "NLDM"
SRAM_LIB    = NLDM / "fakeregfile_64x64.lib"
SRAM_MASTER = "fakeregfile_64x64"
TILE_MASTER = "dfe_lane"
TILE_COUNT  = 8
TOP         = "veranda_dfe"
SDC_HELPER  = Path("/opt/signoff/sdc.tcl")
SESSION_TCL = ROOT / "tools" / "timing_session.tcl"
THREADS     = 4

CELL_LIBRARIES     = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
                      ("SEQ", "220123"), ("SIMPLE", "211120")]
THRESHOLD_FLAVOURS = ["R", "L", "SL"]
CORNERS            = ["SS", "TT", "FF"]
ROLES              = {"SS": "slow", "TT": "typical", "FF": "fast"}

# Warnings that a session may print without failing, each with its cause
HARMLESS_WARNINGS = {
    "1212": "ASAP7 Liberty puts timing groups on some output pins",
    "1111": "the FF release of the RVT SIMPLE library splits XOR arcs differently",
    "1010": "rx_clk and hclk share no period, and the SDC bounds each crossing by set_max_delay",
}


class CheckFailed(Exception):
    """An input, a tool run or a report that the check can't rely on."""


# =============================================================================
# Verdict and report
# =============================================================================
class Verdict:
    def __init__(self, title, report_path):
        self.title = title
        self.report_path = Path(report_path)
        self.lines = []
        self.passed_count = 0
        self.failed_items = []

    def _emit(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def passed(self, item, detail=""):
        self.passed_count += 1
        self._emit(f"PASS  {item}" + (f"  {detail}" if detail else ""))

    def failed(self, item, detail=""):
        self.failed_items.append(item)
        self._emit(f"FAIL  {item}" + (f"  {detail}" if detail else ""))

    def check(self, condition, item, detail=""):
        (self.passed if condition else self.failed)(item, detail)

    def note(self, item, detail=""):
        self._emit(f"NOTE  {item}" + (f"  {detail}" if detail else ""))

    def text(self, line=""):
        self._emit(line)

    def finish(self):
        total = self.passed_count + len(self.failed_items)
        if not total:
            self.failed("verdict", "no item was judged")
            total = 1
        if self.failed_items:
            verdict = f"{self.title}: FAIL, {len(self.failed_items)} of {total} items failed"
        else:
            verdict = f"{self.title}: PASS, {total} items"
        self._emit(verdict)
        self.report_path.parent.mkdir(parents=True, exist_ok=True)
        self.report_path.write_text("\n".join(self.lines) + "\n")
        print(f"report: {self.report_path}")
        return 1 if self.failed_items else 0


def run_checked(verdict, body):
    """Run the body of a check, turning any failure to run into a FAIL line."""
    try:
        body()
    except CheckFailed as error:
        verdict.failed("run", str(error))
    except Exception as error:  # a crash of the check itself must not pass
        verdict.failed("run", f"{type(error).__name__}: {error}")
    return verdict.finish()


# =============================================================================
# Inputs
# =============================================================================
def need_file(path, what):
    """The file, relative to the project's root unless absolute, which must hold something."""
    path = ROOT / Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckFailed(f"{what} {path} is missing or empty")
    return path


def corner_path(pattern, corner, what):
    return need_file(str(pattern).replace("{corner}", corner), f"{what} at {corner}")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tcl_word(value):
    text = str(value)
    if re.search(r"[{}\\]", text):
        raise CheckFailed(f"can't pass {text!r} to Tcl")
    return "{" + text + "}"


def tcl_list(values):
    return " ".join(tcl_word(value) for value in values)


# =============================================================================
# Liberty
# =============================================================================
# The kit's clock gates carry a condition on their falling clock arc, and a
# gate held by case analysis then loses its default arc. The condition is
# dropped in the run-time copy, as sign-off's own timing session does.
GATE_ARC = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def cell_libraries(work, corner):
    folder = Path(work) / "lib"
    folder.mkdir(parents=True, exist_ok=True)
    found = []
    for flavour in THRESHOLD_FLAVOURS:
        for part, release in CELL_LIBRARIES:
            stem = f"asap7sc7p5t_{part}_{flavour}VT_{corner}_nldm_{release}"
            sources = sorted(NLDM.glob(stem + ".lib*"))
            if not sources:
                raise CheckFailed(f"ASAP7 Liberty {stem} not found in {NLDM}")
            copy = folder / f"{stem}.lib"
            if not copy.is_file() or copy.stat().st_mtime < sources[0].stat().st_mtime:
                if sources[0].suffix == ".gz":
                    text = subprocess.run(["gzip", "-dc", str(sources[0])], check=True,
                                          capture_output=True).stdout.decode()
                else:
                    text = sources[0].read_text()
                if part == "SEQ":
                    text = GATE_ARC.sub(r"\1", text)
                partial = copy.with_suffix(f".{os.getpid()}.part")
                partial.write_text(text)
                partial.rename(copy)
            found.append(copy)
    return found


# =============================================================================
# Parasitics
# =============================================================================
# Each level's layout is flat, so a slash in a SPEF name is part of the name.
# OpenROAD writes such names bare, and sign-off's copies switch the divider to
# a bar instead. OpenSTA's Verilog reader keeps the slash escaped, so the
# run-time copy escapes every bare slash and restores the slash divider.
SPEF_HEADER = re.compile(r"^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|"
                         r"DELIMITER|BUS_DELIMITER|T_UNIT|C_UNIT|R_UNIT|L_UNIT)\b")
BARE_SLASH = re.compile(r"(?<!\\)/")


def flat_spef(source, work):
    source = need_file(source, "SPEF")
    folder = Path(work) / "spef"
    folder.mkdir(parents=True, exist_ok=True)
    stat = source.stat()
    tag = f"{source.resolve()} {stat.st_size} {stat.st_mtime_ns}"
    name = hashlib.sha1(str(source.resolve()).encode()).hexdigest()[:12] + "_" + source.name
    copy = folder / name
    stamp = copy.with_suffix(".source")
    if copy.is_file() and stamp.is_file() and stamp.read_text() == tag:
        return copy
    divider = None
    partial = copy.with_suffix(f".{os.getpid()}.part")
    with open(source, errors="strict") as reader, open(partial, "w") as writer:
        for number, line in enumerate(reader, 1):
            if line.startswith("*DIVIDER"):
                divider = line.split()[1] if len(line.split()) == 2 else ""
                if divider not in ("/", "|"):
                    raise CheckFailed(f"{source}:{number}: divider {divider!r} is not / or |")
                writer.write("*DIVIDER /\n")
                continue
            if SPEF_HEADER.match(line):
                writer.write(line)
                continue
            if divider is None and line.strip():
                raise CheckFailed(f"{source}:{number}: SPEF body before *DIVIDER")
            if divider == "|" and "|" in line:
                raise CheckFailed(f"{source}:{number}: hierarchical name in a flat level's SPEF")
            writer.write(BARE_SLASH.sub(r"\\/", line))
    if divider is None:
        raise CheckFailed(f"{source}: no *DIVIDER line, not a SPEF file")
    partial.rename(copy)
    stamp.write_text(tag)
    return copy


# =============================================================================
# Tool sessions
# =============================================================================
WARNING = re.compile(r"^(?:Warning:?\s*(\d+)?|\[WARNING (?:STA|ORD|ODB)-(\d+)\])(.*)$")
ERROR = re.compile(r"^(?:Error\b|\[ERROR\b|.*\bsegmentation fault\b|terminate called)", re.I)
DONE = "timing session complete"


def run_session(job, script, log, timeout, tool="sta"):
    """Run one sta session on a job file; fail on a crash, an error, an unknown warning or a time-out."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    command = [tool, "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(script)]
    environment = dict(os.environ, TIMING_JOB=str(job))
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                   env=environment, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            raise CheckFailed(f"{tool} timed out after {timeout} s, see {log}")
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    for number, line in enumerate(lines, 1):
        if ERROR.match(line):
            raise CheckFailed(f"{log}:{number}: {line.strip()}")
        match = WARNING.match(line)
        if match:
            code_id = match.group(1) or match.group(2)
            if code_id not in HARMLESS_WARNINGS:
                raise CheckFailed(f"{log}:{number}: {line.strip()}")
    if code != 0:
        raise CheckFailed(f"{tool} exited with {code}, see {log}")
    if DONE not in lines:
        raise CheckFailed(f"{tool} stopped before the end of {script}, see {log}")
    return seconds


def fresh_folder(folder):
    """An empty folder for a session, so that no table of an earlier run is read."""
    folder = Path(folder)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


def write_job(path, values):
    """Write the session's settings as Tcl, one variable a line."""
    lines = []
    for key, value in values.items():
        if isinstance(value, (list, tuple)):
            lines.append(f"set job({key}) [list {tcl_list(value)}]")
        else:
            lines.append(f"set job({key}) {tcl_word(value)}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")
    return Path(path)


# =============================================================================
# Session tables
# =============================================================================
def read_table(path, kind, columns):
    """Rows of a tab-separated table that a session wrote, which must be whole."""
    path = need_file(path, f"{kind} table")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"# {kind}" or lines[-1] != "# end":
        raise CheckFailed(f"{path}: not a whole {kind} table")
    rows = []
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CheckFailed(f"{path}:{number}: unparsed line {line!r}")
        row = {}
        for name, value in zip(columns, fields):
            if name.endswith("_ps") or name.endswith("_ff"):
                try:
                    row[name] = float(value)
                except ValueError:
                    raise CheckFailed(f"{path}:{number}: unparsed number {value!r}") from None
            else:
                row[name] = value
        rows.append(row)
    return rows


def read_summary(path):
    rows = read_table(path, "summary", ["key", "value"])
    return {row["key"]: row["value"] for row in rows}


def number(summary, key, source):
    if key not in summary:
        raise CheckFailed(f"{source}: no {key}")
    try:
        return float(summary[key])
    except ValueError:
        raise CheckFailed(f"{source}: {key} is {summary[key]!r}") from None


# =============================================================================
# Manifest of a flat run
# =============================================================================
def manifest_inputs(paths):
    return {str((ROOT / Path(path)).resolve()): file_digest(ROOT / Path(path)) for path in paths}


def write_manifest(folder, inputs, extra):
    Path(folder).mkdir(parents=True, exist_ok=True)
    (Path(folder) / "manifest.json").write_text(json.dumps({"inputs": inputs, **extra}, indent=1))


def check_manifest(folder, paths):
    manifest = Path(folder) / "manifest.json"
    if not manifest.is_file():
        raise CheckFailed(f"{manifest} is missing: run tools/flat_timing.py first")
    recorded = json.loads(manifest.read_text()).get("inputs", {})
    for path in paths:
        key = str((ROOT / Path(path)).resolve())
        if key not in recorded:
            raise CheckFailed(f"the flat run in {folder} did not read {path}")
        if recorded[key] != file_digest(ROOT / Path(path)):
            raise CheckFailed(f"{path} changed after the flat run in {folder}")
    return json.loads(manifest.read_text())
