#!/usr/bin/env python3
# ============================================================================
# startup_ranges.py    Start-up echo range and timing acquisition sweeps
# ============================================================================

import argparse
import importlib
import sys
import time
from collections import namedtuple
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

# Leave no bytecode in the model's folder
sys.dont_write_bytecode = True

model = None
channel_module = None


def load_model(folder):
    global model, channel_module
    if str(folder) not in sys.path:
        sys.path.insert(0, str(folder))
    model = importlib.import_module("pma_rx_model")
    channel_module = importlib.import_module("channel")
    if not hasattr(model, "LinkQuality"):
        raise SystemExit(f"{folder}: pma_rx_model.py has no link quality, so it is not release 1.2's model")


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

LEVEL_LSB   = 64
WINDOW      = 20_000
SER_LIMIT   = 1e-3
SLIP_LIMIT  = 0.125
WRAP_GUARD  = 16

# channel.py's far-end cursor, and the FFE main tap's lag of two samples
FAR_DELAY   = 3
FAR_BEST    = 68
MAIN_LAG    = 2

SILENT_CTRL = 0x6
SEEDS       = (1, 2, 3)

ECHO_RUN    = 200_000
ECHO_SCALES = (1.0, 1.1, 1.2, 1.3, 1.4, 1.5, 2.0, 4.3)

LONG_LINE     = 4.3
STARTUP_AFTER = 150_000
STARTUP_CASES = ((LONG_LINE, 50_000), (LONG_LINE, 150_000), (LONG_LINE, 300_000),
                 (2.0, 150_000), (1.5, 150_000), (1.0, 50_000))

OFFSET_RUN   = 300_000
OFFSET_SEEDS = (1, 2)
OFFSET_CASES = {
    8: (25, 50, 75, 100, 125, -50, -100),
    4: (100, 200, 300),
    0: (200, 400, 800, 1200, 1600),
}


Case = namedtuple("Case", "sweep seed cycles scale ppm silent ki_shift")


def step_word(ki_shift):
    return (model.STEP_RESET & ~(0xF << 16)) | (ki_shift << 16)


# ----------------------------------------------------------------------------
# Channel with a far-end rate offset
# ----------------------------------------------------------------------------

def offset_channel(cycles, seed, scale, ppm, silent):
    base = channel_module.Channel
    grid = channel_module.GRID
    codes = channel_module.CODES

    class OffsetChannel(base):

        # The far end is read at its own time, (t + code/128) (1 + ppm 1e-6)
        # symbols, between two points of the T/128 grid. The echo stays on
        # clk_sym because the slice sends it.
        def analog(self, t, code):
            far_time = (t + code / codes) * self.rate
            first = int(far_time)
            position = (far_time - first) * grid
            index = int(position)
            weight = position - index
            symbols = self.far_line[first + self.FAR_LAGS - np.arange(self.FAR_LAGS)]
            lower = self.far_response[self.far_lags + index] @ symbols
            upper = self.far_response[self.far_lags + index + 1] @ symbols
            far = lower + weight * (upper - lower)

            base_index = t + self.ECHO_LAGS + 1
            symbols = self.line[base_index - np.arange(self.ECHO_LAGS)]
            older = self.line[base_index - 1 - np.arange(self.ECHO_LAGS)]
            echo = self.echo_response[self.echo_lags + code] @ symbols
            echo += self.product_response[self.echo_lags + code] @ (symbols * older)
            echo += self.square_response[self.echo_lags + code] @ np.abs(symbols)
            return far + echo + self.offset

    margin = int(cycles * abs(ppm) * 1e-6) + 64
    channel = OffsetChannel(cycles + margin, seed=seed, echo_gain=scale,
                            product_gain=1.5 * scale, square_gain=scale)
    channel.rate = 1.0 + ppm * 1e-6
    channel.far_line[channel.FAR_LAGS:silent + channel.FAR_LAGS] = 0
    return channel


def echo_size(samples=20_000, seed=5):
    # rms at the ADC over random line symbols, phase code at its reset value
    channel = channel_module.Channel(samples, seed=seed, noise=0.0)
    far = np.array([channel.analog(t, FAR_BEST) for t in range(200, samples)])

    rng = np.random.default_rng(seed)
    for t, symbol in enumerate(rng.integers(-1, 2, samples)):
        channel.transmit(t, int(symbol))
    channel.far_line[:] = 0
    echo = np.array([channel.analog(t, model.PHASE_RESET) for t in range(200, samples)])
    return np.sqrt(np.mean(echo ** 2)), np.abs(echo).max(), np.sqrt(np.mean(far ** 2))


# ----------------------------------------------------------------------------
# Closed-loop run
# ----------------------------------------------------------------------------

def run(case):
    seed, cycles, silent = case.seed, case.cycles, case.silent
    channel = offset_channel(cycles, seed, case.scale, case.ppm, silent)
    step = step_word(case.ki_shift)
    adoptions = [(2, model.Config(ctrl=SILENT_CTRL if silent else model.CTRL_RESET, step=step))]
    if silent:
        adoptions.append((silent, model.Config(ctrl=model.CTRL_RESET, step=step)))
    receiver = model.PmaRx(model.ConfigInForce(adoptions=adoptions))

    rng = np.random.default_rng([seed, 3])
    traffic = [model.SYMBOL_CODE[int(x)] for x in rng.integers(-1, 2, cycles)]
    codes = np.zeros(cycles, dtype=np.int64)
    phase = model.PHASE_RESET
    for n in range(cycles):
        adc0, adc1 = channel.sample(n, phase)
        outputs = receiver.step(adc0, adc1, traffic[n], 1)
        channel.transmit(n, receiver.tx.line[n])
        codes[n] = phase
        phase = outputs.afe_phase
    return judge(case, channel, receiver, codes)


def judge(case, channel, receiver, codes):
    cycles = case.cycles
    last = cycles - model.RX_LATENCY
    samples = np.arange(last)

    # far-end symbol on the cursor of each sample, two samples behind the
    # FFE main tap, as read from the channel at the phase code used
    far_time = (samples + codes[:last] / channel_module.CODES) * channel.rate
    cursor = FAR_DELAY + FAR_BEST / channel_module.CODES
    symbol = np.rint(far_time - cursor).astype(np.int64) - MAIN_LAG
    detected = np.array([receiver.rx_value[t] for t in range(last)])
    wrong = detected != channel.far_values[np.maximum(symbol, 0)]

    # A wrap of the phase code drops or repeats one far-end symbol, so the
    # decisions around it are left out rather than counted as errors.
    counted = np.ones(last, dtype=bool)
    wraps = np.nonzero(np.abs(np.diff(codes[:last])) > 64)[0] + 1
    for wrap in wraps:
        counted[max(0, wrap - WRAP_GUARD):wrap + WRAP_GUARD] = False
    window = slice(last - WINDOW, last)
    ser = wrong[window][counted[window]].mean()
    wraps_in_window = int(np.count_nonzero(wraps >= last - WINDOW))

    errors = np.array([receiver.e[t] for t in range(last)])
    mse = np.mean([model.square_error(int(e)) for e in errors[window]])

    # phase against the far end in symbols, flat while the loop is locked
    unwrapped = np.unwrap(codes * (2 * np.pi / 128)) * (128 / (2 * np.pi))
    drift = unwrapped / 128 + np.arange(cycles) * case.ppm * 1e-6
    settled = drift[last - WINDOW:last].mean()
    away = np.nonzero(np.abs(drift[:last] - settled) > SLIP_LIMIT)[0]
    locked = int(away[-1]) + 1 if len(away) else 0
    held = locked <= last - WINDOW
    return dict(case=case, ser=ser, mse=mse, locked=locked, wraps=wraps_in_window,
                converged=ser < SER_LIMIT and held)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def cells(results, *fields):
    row = sorted(results, key=lambda result: result["case"].seed)
    parts = []
    for result in row:
        text = f"{result['ser']:.1e} {result['mse']:6.0f}"
        if "locked" in fields:
            text += f" {result['wraps']:3d} {result['locked']:7d}"
        parts.append(text + (" yes" if result["converged"] else "  no"))
    return "   ".join(parts)


def print_echo(results, rms, peak, far):
    print(f"\nEcho from reset, CTRL 0x{model.CTRL_RESET:X}, STEP 0x{model.STEP_RESET:05X}, "
          f"{ECHO_RUN} symbols, seeds {', '.join(map(str, SEEDS))}")
    print(f"{'scale':>6} {'rms LSB':>8} {'rms/A':>6} {'rms/far':>8} {'peak/A':>7}   per seed: SER, mse, converged")
    for scale in ECHO_SCALES:
        row = [result for result in results if result["case"].scale == scale]
        print(f"{scale:6.2f} {scale * rms:8.1f} {scale * rms / LEVEL_LSB:6.2f} {scale * rms / far:8.2f} "
              f"{scale * peak / LEVEL_LSB:7.2f}   {cells(row)}")


def print_startup(results, rms):
    print(f"\nFar end silent with CTRL 0x{SILENT_CTRL:X} for N symbols, then CTRL 0x{model.CTRL_RESET:X} "
          f"for {STARTUP_AFTER}, seeds {', '.join(map(str, SEEDS))}")
    print(f"{'scale':>6} {'rms/A':>6} {'N':>8}   per seed: SER, mse, converged")
    for scale, silent in STARTUP_CASES:
        row = [result for result in results if (result["case"].scale, result["case"].silent) == (scale, silent)]
        print(f"{scale:6.2f} {scale * rms / LEVEL_LSB:6.2f} {silent:8d}   {cells(row)}")


def print_offset(results):
    print(f"\nFar-end rate offset from reset, CTRL 0x{model.CTRL_RESET:X}, echo scale 1, "
          f"{OFFSET_RUN} symbols, seeds {', '.join(map(str, OFFSET_SEEDS))}")
    print(f"{'ki_shift':>8} {'ppm':>6}   per seed: SER, mse, wraps, locked from, converged")
    for ki_shift, offsets in OFFSET_CASES.items():
        for ppm in offsets:
            row = [result for result in results if (result["case"].ki_shift, result["case"].ppm) == (ki_shift, ppm)]
            print(f"{ki_shift:8d} {ppm:6d}   {cells(row, 'locked')}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Closed-loop start-up and frequency offset sweeps of the pma_rx model.")
    parser.add_argument("--model", type=Path, default=Path(__file__).resolve().parent.parent / "build/r12/src/model",
                        help="folder of release 1.2's pma_rx_model.py and channel.py, with rtl/ beside it "
                             "(default: build/r12/src/model, which make eco-src writes)")
    parser.add_argument("--jobs", type=int, default=6, help="runs at once, at most 6")
    parser.add_argument("--only", choices=("echo", "startup", "offset"), action="append",
                        help="one sweep, can be given more than once")
    args = parser.parse_args()
    folder = args.model.resolve()
    load_model(folder)
    sweeps = args.only or ["echo", "startup", "offset"]
    jobs = max(1, min(args.jobs, 6))

    cases = []
    if "echo" in sweeps:
        cases += [Case("echo", seed, ECHO_RUN, scale, 0, 0, 8) for scale in ECHO_SCALES for seed in SEEDS]
    if "startup" in sweeps:
        cases += [Case("startup", seed, silent + STARTUP_AFTER, scale, 0, silent, 8)
                  for scale, silent in STARTUP_CASES for seed in SEEDS]
    if "offset" in sweeps:
        cases += [Case("offset", seed, OFFSET_RUN, 1.0, ppm, 0, ki_shift)
                  for ki_shift, offsets in OFFSET_CASES.items() for ppm in offsets for seed in OFFSET_SEEDS]

    start = time.time()
    rms, peak, far = echo_size()
    print(f"Model {folder}, {len(cases)} runs on {jobs} processes")
    print(f"Echo at scale 1 at the ADC: {rms:.1f} LSB rms, {peak:.1f} LSB peak. "
          f"Far end {far:.1f} LSB rms. A = {LEVEL_LSB} LSB")

    # longest runs first, so that the workers finish together
    order = sorted(cases, key=lambda case: -case.cycles)
    with ProcessPoolExecutor(max_workers=jobs, initializer=load_model, initargs=(folder,)) as pool:
        results = list(pool.map(run, order))

    def sweep(name):
        return [result for result in results if result["case"].sweep == name]

    if "echo" in sweeps:
        print_echo(sweep("echo"), rms, peak, far)
    if "startup" in sweeps:
        print_startup(sweep("startup"), rms)
    if "offset" in sweeps:
        print_offset(sweep("offset"))
    print(f"\nConverged: SER below {SER_LIMIT:g} over the last {WINDOW} symbols, less {WRAP_GUARD} on each side "
          f"of a phase code wrap, and the phase within {SLIP_LIMIT} symbol of its mean there from before those "
          f"symbols on")
    print(f"Run time {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
