#!/usr/bin/env python3
"""Draws the DRC windows of sign-off seeds without running the deck.

A seed is a number, a range such as 1-80, or default. Each is placed in the table as
clips-seedN, and seeds that the table already holds are skipped.
"""
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

CLIPS = 77
POLL = 2.0
TIMEOUT = 15 * 60
ENDLIB = bytes.fromhex("00040400")
MIN_FREE_GB = 30
SAMPLE_GB = 1.5
PAGE = os.sysconf("SC_PAGE_SIZE")
TICK = os.sysconf("SC_CLK_TCK")


def parse_seeds(words):
    seeds = []
    for word in words:
        for part in word.replace(",", " ").split():
            match = re.fullmatch(r"(\d+)-(\d+)", part)
            if match:
                seeds.extend(str(seed) for seed in range(int(match.group(1)), int(match.group(2)) + 1))
            elif part.isdigit() or part == "default":
                seeds.append(part)
            else:
                sys.exit(f"seed {part!r}: a number, a range such as 1-80, or default")
    return list(dict.fromkeys(seeds))


def sampled(table):
    names = set()
    if os.path.exists(table):
        for line in open(table):
            if line.strip() and not line.startswith("#"):
                names.add(line.split("\t", 1)[0])
    return names


def free_gb(path):
    usage = shutil.disk_usage(path)
    return usage.free / 2 ** 30


# live processes of a session, with their CPU seconds and resident memory
def session_processes(session):
    found = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            stat = open(f"/proc/{entry}/stat").read()
        except OSError:
            continue
        fields = stat[stat.rindex(")") + 2:].split()
        if int(fields[3]) != session or fields[0] == "Z":
            continue
        ticks = sum(int(value) for value in fields[11:15])
        found[int(entry)] = (ticks / TICK, int(fields[21]) * PAGE)
    return found


def processes_naming(folder):
    names = {os.path.normpath(folder), os.path.realpath(folder), os.path.abspath(folder)}
    found = []
    for entry in os.listdir("/proc"):
        if not entry.isdigit() or int(entry) == os.getpid():
            continue
        try:
            command = open(f"/proc/{entry}/cmdline", "rb").read().decode(errors="replace")
        except OSError:
            continue
        words = command.replace("\0", " ") + " "
        if any(name + "/" in words or name + " " in words for name in names):
            found.append(int(entry))
    return found


def ends_library(path):
    with open(path, "rb") as clip:
        clip.seek(-4, os.SEEK_END)
        return clip.read(4) == ENDLIB


class Sample:
    def __init__(self, seed, core, arguments):
        self.seed = seed
        self.core = core
        self.folder = os.path.join(arguments.scratch, f"seed{seed}")
        self.log = self.folder + ".log"
        self.started = time.time()
        self.cpu = 0.0
        self.peak = 0
        self.sizes = None
        shutil.rmtree(self.folder, ignore_errors=True)
        command = ["taskset", "-c", str(core), "signoff", "run", arguments.config, "--only", "drc",
                   "-j", "1", "--out", self.folder]
        if seed != "default":
            command[6:6] = ["--seed", seed]
        # A session of its own holds the run and its deck: the deck's KLayout runs in a
        # process group of its own, so killing the run's group alone would leave it.
        self.process = subprocess.Popen(command, stdout=open(self.log, "w"), stderr=subprocess.STDOUT,
                                        start_new_session=True)
        open(self.folder + ".session", "w").write(f"{self.process.pid}\n")

    def measure(self):
        processes = session_processes(self.process.pid)
        if processes:
            self.cpu = max(self.cpu, sum(cpu for cpu, _ in processes.values()))
            self.peak = max(self.peak, sum(memory for _, memory in processes.values()))

    # The deck starts after the last clip is written. A clip is read only once the deck
    # has started, and all 77 clips end in ENDLIB and keep their sizes over one poll.
    def clips_written(self):
        drc = os.path.join(self.folder, "drc")
        if not os.path.isdir(drc):
            return False
        names = os.listdir(drc)
        clips = [name for name in names if re.fullmatch(r"window\d+\.gds", name)]
        deck = any(re.fullmatch(r"window\d+\.log(\.cmd)?", name) for name in names)
        if not deck:
            return False
        if len(clips) != CLIPS:
            raise RuntimeError(f"the deck started with {len(clips)} clips, {CLIPS} expected")
        sizes = {name: os.path.getsize(os.path.join(drc, name)) for name in clips}
        settled = sizes == self.sizes
        self.sizes = sizes
        return settled and all(ends_library(os.path.join(drc, name)) for name in clips)

    def stop(self):
        stop_session(self.process.pid, self.folder)
        self.process.wait()

    def clean(self, keep_log=False):
        shutil.rmtree(self.folder, ignore_errors=True)
        if os.path.exists(self.folder + ".session"):
            os.remove(self.folder + ".session")
        if not keep_log and os.path.exists(self.log):
            os.remove(self.log)


def stop_session(session, folder):
    for sent in (signal.SIGTERM, signal.SIGKILL):
        for pid in set(session_processes(session)) | set(processes_naming(folder)):
            try:
                os.kill(pid, sent)
            except ProcessLookupError:
                pass
        deadline = time.time() + 10
        while time.time() < deadline:
            if not session_processes(session) and not processes_naming(folder):
                return
            time.sleep(0.5)
    left = sorted(set(session_processes(session)) | set(processes_naming(folder)))
    raise RuntimeError(f"processes {left} of {folder} outlived SIGKILL")


# a sampler that was killed outright leaves its runs going, recorded in seedN.session
def stop_leftovers(scratch):
    for name in sorted(os.listdir(scratch)):
        if not name.endswith(".session"):
            continue
        folder = os.path.join(scratch, name[:-len(".session")])
        session = int(open(os.path.join(scratch, name)).read())
        if session_processes(session) or processes_naming(folder):
            print(f"stopping the run left in {folder} (session {session})", flush=True)
            stop_session(session, folder)
        shutil.rmtree(folder, ignore_errors=True)
        os.remove(os.path.join(scratch, name))


def record(path, text):
    print(text, flush=True)
    with open(path, "a") as log:
        log.write(time.strftime("%H:%M:%S ") + text + "\n")


def place(sample, arguments):
    command = ["taskset", "-c", str(sample.core), sys.executable, os.path.join(os.path.dirname(__file__), "drc_windows.py"),
               "place", "--gds", arguments.gds, "--table", arguments.table, sample.folder]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"placing failed: {(result.stderr or result.stdout).strip().splitlines()[-1:]}")
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--table", required=True)
    parser.add_argument("--config", default="signoff/rrob.toml")
    parser.add_argument("--gds", default="build/flow/final/rrob.gds")
    parser.add_argument("--scratch", default="build/drc13/scratch")
    parser.add_argument("--cores", default="13,14", help="one sample runs on each core")
    parser.add_argument("seeds", nargs="+")
    arguments = parser.parse_args()

    # drc_windows.py names a run clips-seedN when its folder lies under scratch/
    if os.path.basename(os.path.normpath(arguments.scratch)) != "scratch":
        sys.exit(f"{arguments.scratch}: the scratch folder must be named scratch")
    for path in (arguments.config, arguments.gds):
        if not os.path.isfile(path):
            sys.exit(f"{path}: no such file")
    cores = [int(core) for core in arguments.cores.split(",")]
    os.makedirs(arguments.scratch, exist_ok=True)
    log = os.path.join(arguments.scratch, "sample.log")
    stop_leftovers(arguments.scratch)

    done = sampled(arguments.table)
    seeds = [seed for seed in parse_seeds(arguments.seeds) if f"clips-seed{seed}" not in done]
    record(log, f"sampling {len(seeds)} seeds on cores {arguments.cores}: {' '.join(seeds) or 'none left'}")

    running = {}
    failed = []

    def interrupt(number, frame):
        raise KeyboardInterrupt

    signal.signal(signal.SIGTERM, interrupt)
    try:
        while seeds or running:
            for core in cores:
                if core in running or not seeds:
                    continue
                if free_gb(arguments.scratch) < MIN_FREE_GB + SAMPLE_GB:
                    if not running:
                        raise RuntimeError(f"under {MIN_FREE_GB + SAMPLE_GB} GB free at {arguments.scratch}")
                    break
                running[core] = Sample(seeds.pop(0), core, arguments)

            time.sleep(POLL)
            for core, sample in list(running.items()):
                sample.measure()
                elapsed = time.time() - sample.started
                try:
                    if sample.process.poll() is not None:
                        raise RuntimeError(f"the run ended (exit {sample.process.returncode}) before its clips "
                                           f"were written, see {sample.log}")
                    if elapsed > TIMEOUT:
                        raise RuntimeError(f"no clips after {TIMEOUT / 60:.0f} minutes")
                    if not sample.clips_written():
                        continue
                    sample.stop()
                    placed = place(sample, arguments)
                    record(log, f"seed {sample.seed}: {CLIPS} clips after {elapsed / 60:.1f} min, "
                                f"{sample.cpu / 60:.1f} CPU min, peak {sample.peak / 2 ** 30:.1f} GB, "
                                f"placed ({placed})")
                    sample.clean()
                except RuntimeError as error:
                    record(log, f"seed {sample.seed}: FAIL {error}")
                    failed.append(sample.seed)
                    sample.stop()
                    sample.clean(keep_log=True)
                del running[core]
    except KeyboardInterrupt:
        for sample in running.values():
            sample.stop()
            sample.clean()
        record(log, f"stopped; {len(running) + len(seeds)} seeds not sampled")
        sys.exit(1)

    if failed:
        record(log, f"FAIL: seeds {' '.join(failed)} not sampled")
        sys.exit(1)
    record(log, "done")


if __name__ == "__main__":
    main()
