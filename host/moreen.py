#!/usr/bin/env python3
import sys

from moreen_host.cli import main

if __name__ == "__main__":
    sys.exit(main())
