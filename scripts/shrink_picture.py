#!/usr/bin/env python3
# Picture shrinking for the run records

import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Shrink a PNG by a whole factor, averaging each block of pixels.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=2)
    args = parser.parse_args()

    source = lay.PixelBuffer.read_png(args.source)
    factor = args.factor
    width = source.width() // factor
    height = source.height() // factor
    target = lay.PixelBuffer(width, height)
    for y in range(height):
        for x in range(width):
            sums = [0, 0, 0]
            for dy in range(factor):
                for dx in range(factor):
                    pixel = source.pixel(x * factor + dx, y * factor + dy)
                    sums[0] += (pixel >> 16) & 0xff
                    sums[1] += (pixel >> 8) & 0xff
                    sums[2] += pixel & 0xff
            count = factor * factor
            red, green, blue = (round(total / count) for total in sums)
            target.set_pixel(x, y, 0xff000000 | (red << 16) | (green << 8) | blue)
    target.write_png(args.target)
    print(f"shrink_picture: {args.source} {source.width()} x {source.height()} to {args.target} {width} x {height}")


if __name__ == "__main__":
    main()
