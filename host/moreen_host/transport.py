import os
import select
import time


class TransportError(Exception):
    pass


class Transport:
    """Byte pipe to the bridge. Subclasses provide send and receive."""

    def send(self, data):
        raise NotImplementedError

    def receive(self, count, timeout):
        """Exactly count bytes, or TransportError after timeout seconds."""
        raise NotImplementedError

    def close(self):
        pass


class FileTransport(Transport):
    """A character device or pipe that carries the bridge's bytes both ways."""

    def __init__(self, path):
        try:
            self.fd = os.open(path, os.O_RDWR | os.O_NOCTTY)
        except OSError as error:
            raise TransportError(f"cannot open {path}: {error.strerror}") from None
        self.path = path

    def send(self, data):
        view = memoryview(data)
        while view:
            written = os.write(self.fd, view)
            view = view[written:]

    def receive(self, count, timeout):
        deadline = time.monotonic() + timeout
        chunks = []
        left = count
        while left:
            wait = deadline - time.monotonic()
            if wait <= 0 or not select.select([self.fd], [], [], wait)[0]:
                raise TransportError(f"{self.path}: {count - left} of {count} bytes within {timeout} s")
            chunk = os.read(self.fd, left)
            if not chunk:
                raise TransportError(f"{self.path} closed")
            chunks.append(chunk)
            left -= len(chunk)
        return b"".join(chunks)

    def close(self):
        os.close(self.fd)


class FtdiTransport(Transport):
    """FT245-style synchronous FIFO through pyftdi (ftdi:// URLs)."""

    def __init__(self, url):
        try:
            from pyftdi.ftdi import Ftdi
        except ImportError:
            raise TransportError("ftdi:// devices need the pyftdi package (pip install pyftdi)") from None
        self.ftdi = Ftdi()
        try:
            self.ftdi.open_from_url(url)
            # back to reset mode first, so that a part left in another mode
            # by an earlier program switches cleanly
            self.ftdi.set_bitmode(0xFF, Ftdi.BitMode.RESET)
            self.ftdi.set_bitmode(0xFF, Ftdi.BitMode.SYNCFF)
            self.ftdi.purge_buffers()
        except Exception as error:
            raise TransportError(f"{url}: {error}") from None

    def send(self, data):
        self.ftdi.write_data(bytes(data))

    def receive(self, count, timeout):
        deadline = time.monotonic() + timeout
        data = bytearray()
        while len(data) < count:
            data += self.ftdi.read_data_bytes(count - len(data), attempt=1)
            if len(data) < count and time.monotonic() > deadline:
                raise TransportError(f"ftdi: {len(data)} of {count} bytes within {timeout} s")
        return bytes(data)

    def close(self):
        self.ftdi.close()


def open_device(name):
    if name == "fake":
        from .fake import FakeDevice
        return FakeDevice()
    if name.startswith("ftdi://"):
        return FtdiTransport(name)
    return FileTransport(name)
