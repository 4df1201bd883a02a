# PNG writer for the layout pictures

import struct
import zlib


def write_png(path, pixels, width_px, height_px):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    chunks = [
        (b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)),
        (b"IDAT", zlib.compress(raw, 9)),
        (b"IEND", b""),
    ]
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            stream.write(struct.pack(">I", len(data)) + kind + data)
            stream.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
