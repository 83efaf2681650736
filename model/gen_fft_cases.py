"""Write the FFT unit-bench vectors under tests/cases/fft/ from the bit-exact model."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fft  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "fft")
TAG_W = 12


def frames_for(log2, generator):
    n = 1 << log2
    frames = [fft.random_frame(generator, log2) for _ in range(3)]
    frames.append(fft.impulse(0, log2))
    frames.append(fft.impulse(1, log2, (-128, 127)))
    frames.append(fft.impulse(n // 2 + 3, log2, (127, 127)))
    frames.append(fft.impulse(n - 1, log2, (-128, -128)))
    for k in (0, 1, n // 4 + 1, n // 2, n - 1):
        frames.append(fft.clipped_tone(k, log2))
    frames.append(fft.clipped_tone(n // 4 + 1, log2, phase=0.7))
    frames.append([(-128, -128)] * n)
    frames.append([(127, -128) if i % 2 else (-128, 127) for i in range(n)])
    frames.append(fft.random_frame(generator, log2))
    return frames


def write_cases(log2):
    generator = random.Random(log2)
    frames = frames_for(log2, generator)
    tags = [generator.randrange(1 << TAG_W) for _ in frames]
    flush_tag = generator.randrange(1 << TAG_W)
    script = "model/gen_fft_cases.py"

    input_path = os.path.join(CASES, f"fft{log2}_input.txt")
    with open(input_path, "w") as out:
        out.write(f"# written by {script}\n")
        out.write("# first tag I Q, one push a line; the last frame is the flush frame of zeros\n")
        for frame, tag in zip(frames, tags):
            for i, (re, im) in enumerate(frame):
                out.write(f"{1 if i == 0 else 0} {tag} {re} {im}\n")
        for i in range(1 << log2):
            out.write(f"{1 if i == 0 else 0} {flush_tag} 0 0\n")

    expected_path = os.path.join(CASES, f"fft{log2}_expected.txt")
    with open(expected_path, "w") as out:
        out.write(f"# written by {script}\n")
        out.write("# first tag bin I Q, one output sample a line in pipeline order\n")
        for frame, tag in zip(frames, tags):
            for j, (re, im) in enumerate(fft.fft_stream(frame, log2)):
                out.write(f"{1 if j == 0 else 0} {tag} {fft.bit_reverse(j, log2)} {re} {im}\n")
        out.write(f"1 {flush_tag} 0 0 0\n")


def main():
    os.makedirs(CASES, exist_ok=True)
    for log2 in (7, 8):
        write_cases(log2)


if __name__ == "__main__":
    main()
