import os


def pytest_configure(config):
    config.addinivalue_line("markers", "crosscheck: compares against the C++ model build")


# The end-to-end test drives the Verilator testbench, so it runs from its own
# make target after the testbench is built, and fails there if it cannot run.
collect_ignore = [] if "LUNETTE_TB" in os.environ else ["test_host_e2e.py"]
