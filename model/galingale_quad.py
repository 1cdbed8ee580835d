#!/usr/bin/env python3
"""Four-detector cluster constants"""

DETECTORS = 4
REGISTERS = 16

# Register slices, in clk cycles
SLICE_ENTRIES = 2
SAMPLE_SLICE_CYCLES = 1
LLR_SLICE_CYCLES = 1
SLICE_BEATS_PER_CYCLE = 1

# Register port, in reg_clk edges
PORT_IN_CYCLES = 1
PORT_OUT_CYCLES = 1
PORT_CYCLES = PORT_IN_CYCLES + PORT_OUT_CYCLES

# The block's acknowledge rises two or more edges after reg_req and falls
# exactly two after it falls
BLOCK_ACK_RISE_MIN = 2
BLOCK_ACK_FALL = 2
ACK_RISE_MIN = BLOCK_ACK_RISE_MIN + PORT_CYCLES
ACK_FALL = BLOCK_ACK_FALL + PORT_CYCLES

# Reset synchronizers, in edges of their own clock
RESET_EDGES = 2


def port_address(detector, register):
    if not 0 <= detector < DETECTORS or not 0 <= register < REGISTERS:
        raise ValueError(f"no register {register} of detector {detector}")
    return detector * REGISTERS + register


def detector_of(address):
    return (address >> 4) & (DETECTORS - 1)


def register_of(address):
    return address & (REGISTERS - 1)


def main():
    constants = {
        "DETECTORS": DETECTORS,
        "SLICE_ENTRIES": SLICE_ENTRIES,
        "SAMPLE_SLICE_CYCLES": SAMPLE_SLICE_CYCLES,
        "LLR_SLICE_CYCLES": LLR_SLICE_CYCLES,
        "SLICE_BEATS_PER_CYCLE": SLICE_BEATS_PER_CYCLE,
        "PORT_CYCLES": PORT_CYCLES,
        "ACK_RISE_MIN": ACK_RISE_MIN,
        "ACK_FALL": ACK_FALL,
        "RESET_EDGES": RESET_EDGES,
    }
    for name, value in constants.items():
        print(f"{name} {value}")

    # Check the select on every address of the port
    for address in range(DETECTORS * REGISTERS):
        assert port_address(detector_of(address), register_of(address)) == address
    print(f"select: reg_addr[5:4] detector, reg_addr[3:0] register, {DETECTORS * REGISTERS} addresses")


if __name__ == "__main__":
    main()
