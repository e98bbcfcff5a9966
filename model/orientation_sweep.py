"""Sweep of sampling cycles over angle and pitch: python3 -m model.orientation_sweep [options]."""

import argparse
import multiprocessing

from model import geometry


def _run(job):
    angle, pitch, lanes, skew = job
    return angle, pitch, geometry.tile_scan_cycles(angle, pitch, lanes, skew)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--skew", type=int, default=geometry.SKEW)
    parser.add_argument("--angles", default="0:1024:4", help="start:stop:step")
    parser.add_argument("--pitches", default="16:256:16", help="start:stop:step")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--top", type=int, default=10)
    arguments = parser.parse_args()

    angles = range(*map(int, arguments.angles.split(":")))
    pitches = range(*map(int, arguments.pitches.split(":")))
    jobs = [(a, p, arguments.lanes, arguments.skew) for a in angles for p in pitches]
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(_run, jobs, chunksize=16)

    batches = -(-geometry.LINES // arguments.lanes)
    results.sort(key=lambda r: -r[2])
    mean = sum(r[2] for r in results) / len(results)
    print(f"lanes {arguments.lanes} skew {arguments.skew} runs {len(results)} "
          f"mean per line {mean / batches:.1f}")
    for angle, pitch, cycles in results[:arguments.top]:
        print(f"angle {angle:4d} pitch {pitch:3d} cycles {cycles:5d} per line {cycles / batches:.1f}")


if __name__ == "__main__":
    main()
