#!/usr/bin/env python3
"""Latest frame after the fresh frame at which a lasting rise of a constant well stays in its residual.

A constant well (20, 25 counts) rises by k0 and k1 counts in frame F and stays. Its pulse of
150 and 80 counts for 3 frames, 600 frames later, must give the record of the same pulse on a
well without the rise. The settings are the reset values unless given.
"""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import quelea_model as model  # noqa: E402

BACKGROUND = (20, 25)
PULSE = (150, 80, 3)
DELAY = 600


def later_events(settings, rise_frame, rise0, rise1):
    pulse_frame = rise_frame + DELAY
    word = 0
    events = []
    for frame in range(pulse_frame + 10):
        x0, x1 = BACKGROUND
        if frame >= rise_frame:
            x0 += rise0
            x1 += rise1
        if pulse_frame <= frame < pulse_frame + PULSE[2]:
            x0 += PULSE[0]
            x1 += PULSE[1]
        word, event = model.lane_update(word, x0, x1, settings, frame > settings.holdoff, frame == 0)
        if event and frame >= pulse_frame:
            events.append(event)
    return events


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--last-frame", type=int, default=89)
    parser.add_argument("--max-rise", type=int, default=40)
    parser.add_argument("--init-noise", type=int)
    arguments = parser.parse_args()

    settings = model.Settings()
    if arguments.init_noise is not None:
        settings = model.Settings(init_noise=arguments.init_noise)
    wanted = [dict(dur=PULSE[2], sum0=PULSE[0] * PULSE[2], sum1=PULSE[1] * PULSE[2], trunc=0)]
    kept = []
    for rise_frame in range(1, arguments.last_frame + 1):
        for rise0 in range(arguments.max_rise + 1):
            for rise1 in range(0, arguments.max_rise + 1, 3):
                if (rise0, rise1) == (0, 0):
                    continue
                if later_events(settings, rise_frame, rise0, rise1) != wanted:
                    kept.append((rise_frame, rise0, rise1))
    if not kept:
        print(f"every rise in frames 1 to {arguments.last_frame} is taken up")
        return
    last = max(frame for frame, _, _ in kept)
    print(f"{len(kept)} rises stay in the residual, the latest in frame {last}; "
          f"every rise from frame {last + 1} to {arguments.last_frame} is taken up (early gate 0 to "
          f"{arguments.max_rise} counts, late gate 0 to {arguments.max_rise} in steps of 3)")


if __name__ == "__main__":
    main()
