def pytest_configure(config):
    config.addinivalue_line("markers", "crosscheck: compares against the C++ model build")
