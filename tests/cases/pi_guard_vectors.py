#!/usr/bin/env python3


def crc16_t10dif(data):
    crc = 0
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x8BB7) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def crc64_nvme(data):
    poly = int(f"{0xAD93D23594C93659:064b}"[::-1], 2)
    crc = (1 << 64) - 1
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ poly if crc & 1 else crc >> 1
    return crc ^ ((1 << 64) - 1)


def main():
    check = b"123456789"
    assert crc16_t10dif(check) == 0xD0DB
    assert crc64_nvme(check) == 0xAE8B14860A799888

    # Block data byte i is (37 i + 11) mod 256; metadata ahead of the PI is 0xA0 + k (8-byte PI)
    # or 0xB0 + k (16-byte PI).
    data = bytes((37 * i + 11) & 0xFF for i in range(512))
    ahead8 = bytes(0xA0 + k for k in range(8))
    ahead16 = bytes(0xB0 + k for k in range(16))

    print(f"crc16 data alone          {crc16_t10dif(data):04X}")
    print(f"crc16 data and 8 bytes    {crc16_t10dif(data + ahead8):04X}")
    print(f"crc64 data alone          {crc64_nvme(data):016X}")
    print(f"crc64 data and 16 bytes   {crc64_nvme(data + ahead16):016X}")


if __name__ == "__main__":
    main()
