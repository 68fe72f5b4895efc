#!/usr/bin/python3
import argparse
import os
import sys
import time

from scan_shift import ROOT, NetlistError, cell_library, compile_command, model_ports, read_netlist, run


def simulate(arguments):
    # NETLISTS
    top = read_netlist(arguments.netlist)
    block = read_netlist(arguments.slice_netlist)
    if "mre_top" not in top:
        raise NetlistError(f"{arguments.netlist}: no module mre_top")
    if "mre_slice" in top:
        raise NetlistError(f"{arguments.netlist} defines mre_slice itself")
    if "mre_slice" not in block:
        raise NetlistError(f"{arguments.slice_netlist}: no module mre_slice")
    slices = [name for name, (cell, _) in top["mre_top"].instances.items() if cell == "mre_slice"]
    if len(slices) != 4:
        raise NetlistError(f"{arguments.netlist}: {len(slices)} instances of mre_slice, not 4")
    cell_types = {cell for module in (top["mre_top"], block["mre_slice"])
                  for cell, _ in module.instances.values()} - {"mre_slice"}
    cells = cell_library(cell_types, arguments.work, model_ports())

    # COMPILE
    binary = os.path.join(arguments.work, "reset.vvp")
    command = compile_command("reset_tb", binary, [os.path.join(ROOT, "sim/reset/reset_tb.v"), arguments.netlist,
                                                   arguments.slice_netlist], cells)
    start = time.time()
    compiled = run(command, os.path.join(arguments.work, "compile.log"), arguments.timeout)
    if compiled is None or compiled[0] != 0:
        if compiled:
            print("\n".join(compiled[1][-20:]))
        print(f"FAIL: iverilog {'ran past %d s' % arguments.timeout if compiled is None else 'exited with %d' % compiled[0]} "
              f"(log in {arguments.work}/compile.log)")
        print("RESET SIM FAIL")
        return 1
    print(f"compiled in {time.time() - start:.0f} s")

    # RUN
    start = time.time()
    log_path = os.path.join(arguments.work, "simulation.log")
    simulated = run(["vvp", "-n", binary], log_path, arguments.timeout)
    if simulated is None:
        print(f"FAIL: simulation ran past {arguments.timeout} s (log in {log_path})")
        print("RESET SIM FAIL")
        return 1
    status, lines = simulated
    for line in lines:
        print(line)
    print(f"simulated in {time.time() - start:.0f} s")
    passed = status == 0 and "RESET SIM PASS" in lines and "RESET SIM FAIL" not in lines
    if status != 0:
        print(f"FAIL: vvp exited with {status}")
    if not passed and "RESET SIM FAIL" not in lines:
        print("RESET SIM FAIL")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the top and its slices in Icarus")
    parser.add_argument("--netlist", required=True, help="top netlist")
    parser.add_argument("--slice-netlist", required=True, help="slice netlist")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/gs/reset"), help="run folder")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds allowed for compilation and for simulation")
    arguments = parser.parse_args()
    try:
        os.makedirs(arguments.work, exist_ok=True)
        return simulate(arguments)
    except (NetlistError, OSError) as error:
        print(f"FAIL: {error}")
        print("RESET SIM FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
