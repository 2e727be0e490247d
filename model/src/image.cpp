// Load image reader
#include <fstream>
#include <sstream>
#include <stdexcept>

#include "lunette/model.hpp"

namespace lunette {

namespace {

uint32_t parse_hex(const std::string& field, const std::string& where) {
  if (field.empty() || field.size() > 8)
    throw std::runtime_error(where + ": bad hexadecimal field '" + field + "'");
  uint32_t value = 0;
  for (char ch : field) {
    int digit;
    if (ch >= '0' && ch <= '9')
      digit = ch - '0';
    else if (ch >= 'a' && ch <= 'f')
      digit = ch - 'a' + 10;
    else if (ch >= 'A' && ch <= 'F')
      digit = ch - 'A' + 10;
    else
      throw std::runtime_error(where + ": bad hexadecimal field '" + field +
                               "'");
    value = value << 4 | uint32_t(digit);
  }
  return value;
}

}  // namespace

ImageLine parse_image_line(const std::string& text, const std::string& name,
                           int line, bool* empty) {
  std::string body = text.substr(0, text.find('#'));
  std::istringstream fields(body);
  std::string kind;
  ImageLine out;
  out.line = line;
  *empty = false;
  std::string where = name + ":" + std::to_string(line);

  if (!(fields >> kind)) {
    *empty = true;
    return out;
  }
  if (kind == "C") {
    out.commit = true;
    out.addr = reg::kControl;
    out.data = 1u << kCommit;
  } else if (kind == "W") {
    std::string addr, data;
    if (!(fields >> addr >> data))
      throw std::runtime_error(where + ": W needs an address and a data word");
    out.addr = parse_hex(addr, where);
    out.data = parse_hex(data, where);
  } else {
    throw std::runtime_error(where + ": unknown record '" + kind + "'");
  }
  std::string extra;
  if (fields >> extra)
    throw std::runtime_error(where + ": trailing field '" + extra + "'");
  return out;
}

std::vector<ImageLine> parse_image(std::istream& in, const std::string& name) {
  std::vector<ImageLine> lines;
  std::string text;
  int number = 0;
  while (std::getline(in, text)) {
    number++;
    if (!text.empty() && text.back() == '\r') text.pop_back();
    bool empty;
    ImageLine line = parse_image_line(text, name, number, &empty);
    if (!empty) lines.push_back(line);
  }
  return lines;
}

std::vector<ImageLine> read_image(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot open load image " + path);
  return parse_image(in, path);
}

std::vector<ImageError> apply_image(System& system,
                                    const std::vector<ImageLine>& lines) {
  std::vector<ImageError> errors;
  for (const ImageLine& line : lines) {
    if (system.write(line.addr, line.data).error)
      errors.push_back(ImageError{line.line, line.addr});
  }
  return errors;
}

}  // namespace lunette
