#!/usr/bin/env python3
# ==========================================================================
# gls_classes_trial.py
# Release 3.0 delay trial again, with clear and sync logs
# ==========================================================================

import argparse
import os
import shlex
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from gatelevel import CheckError, fail, kit_models, simulate  # noqa: E402

SCOPE = "urial_eq_tb.dut.u_netlist"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder of the 3.0 trial, with its SDF and netlist")
    parser.add_argument("--channel", required=True)
    parser.add_argument("--probes", required=True, help="probe module generated from the crossing list")
    parser.add_argument("--test", action="append", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sdf = os.path.join(arguments.source, "urial_eq_slow.sdf")
    netlist = os.path.join(arguments.source, "urial_eq_netlist.v")
    sources = kit_models() + [arguments.channel, netlist] + [
        os.path.join(ROOT, path) for path in ("tests/aligned_clocks.sv", "tb/urial_eq_tb.sv",
                                              "tests/budget_trace.sv", "tests/gls_clear_log.sv",
                                              "tests/gls_sync_log.sv")] + [arguments.probes]
    try:
        for test in arguments.test:
            recorded = os.path.join(arguments.source, test, "netlist.cmd")
            if not os.path.isfile(recorded):
                raise CheckError(f"the trial's command {recorded} is missing")
            # Same bench arguments as the trial, so the same clock delays
            plusargs = [word for word in shlex.split(open(recorded).read())
                        if word.startswith("+") and not word.startswith("+budget_trace=")]
            folder = os.path.abspath(os.path.join(arguments.out, test))
            report = os.path.join(folder, "netlist_violations.txt")
            logs = [os.path.join(folder, name) for name in ("clear.log", "sync.log")]
            for path in [report] + logs:
                if os.path.exists(path):
                    os.remove(path)
            status, text = simulate(folder, "netlist", sources, ["urial_eq_tb", "gls_probes"],
                                    args=plusargs + [f"+budget_trace={folder}/netlist.trace",
                                                     f"+clear_log={logs[0]}", f"+sync_log={logs[1]}"],
                                    timeout=arguments.timeout, delays=(sdf, SCOPE, report))
            missing = [path for path in [report] + logs if not os.path.isfile(path)]
            if missing:
                raise CheckError(f"run {test} ended with status {status} and wrote no {missing[0]}")
            verdict = [line for line in text.splitlines() if line.startswith("BENCH ")]
            print(f"run {test}: status {status}, {verdict[-1] if verdict else 'no bench verdict'}, "
                  f"{sum(1 for _ in open(report)) - 1} violations")
    except CheckError as error:
        fail(str(error))
    print(f"PASS trial runs {', '.join(arguments.test)} in {arguments.out}")


if __name__ == "__main__":
    main()
