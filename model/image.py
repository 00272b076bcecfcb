import numpy as np

from penticton_model import IMAGE_WORDS, WORD_BYTES, build_image, parse_image, word_pair_value

__all__ = ["build_image", "parse_image", "write_image_hex", "read_image_hex", "write_hex_lines", "read_hex_lines"]


def write_hex_lines(path, values, digits, header):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def read_hex_lines(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def write_image_hex(path, image, header):
    image = np.asarray(image, dtype=np.uint8)
    if image.shape != (IMAGE_WORDS, WORD_BYTES):
        raise ValueError(f"image shape {image.shape}")
    write_hex_lines(path, (word_pair_value(image, a) for a in range(IMAGE_WORDS)), 2 * WORD_BYTES, header)


def read_image_hex(path):
    values = read_hex_lines(path)
    if len(values) != IMAGE_WORDS:
        raise ValueError(f"{path}: {len(values)} word pairs")
    image = np.zeros((IMAGE_WORDS, WORD_BYTES), dtype=np.uint8)
    for address, value in enumerate(values):
        image[address] = np.frombuffer(value.to_bytes(WORD_BYTES, "little"), dtype=np.uint8)
    return image
