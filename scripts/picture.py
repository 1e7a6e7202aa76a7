#!/usr/bin/env python3
"""Layout picture of a DEF, about 800 pixels wide, for the README.

usage: picture.py DEF PNG
"""
import os
import subprocess
import sys
import tempfile

import klayout.lay as lay
import numpy as np

WIDTH = 800
# The layout viewer leaves out cells that are smaller than a pixel, so the
# picture is drawn three times as wide and then averaged down.
OVERSAMPLE = 3


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    def_file, png_file = sys.argv[1:]
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "picture.tcl")
    with tempfile.TemporaryDirectory() as folder:
        large = os.path.join(folder, "large.png")
        env = dict(os.environ, QT_QPA_PLATFORM="offscreen", PICTURE_DEF=def_file,
                   PICTURE_PNG=large, PICTURE_WIDTH=str(WIDTH * OVERSAMPLE),
                   XDG_RUNTIME_DIR=folder)
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], env=env, check=True,
                       stdout=subprocess.DEVNULL)
        picture = lay.PixelBuffer.read_png(large)

    # The buffer is two 32-bit words of size, then one 32-bit pixel per point.
    width, height = picture.width(), picture.height()
    pixels = np.frombuffer(picture.to_bytes()[8:], dtype=np.uint8).reshape(height, width, 4)
    rows, columns = height // OVERSAMPLE, width // OVERSAMPLE
    blocks = pixels[:rows * OVERSAMPLE, :columns * OVERSAMPLE].reshape(rows, OVERSAMPLE, columns, OVERSAMPLE, 4)
    small = blocks.mean(axis=(1, 3)).round().astype(np.uint8)
    header = np.array([columns, rows], dtype=np.uint32).tobytes()
    lay.PixelBuffer.from_bytes(header + small.tobytes()).write_png(png_file)
    print(f"picture: {png_file}, {columns} x {rows}")


if __name__ == "__main__":
    main()
