// Case file reader
#include <fstream>
#include <nlohmann/json.hpp>
#include <stdexcept>

#include "lunette/reference.hpp"

namespace lunette {

namespace {

using nlohmann::json;

const json& need(const json& object, const char* key, const std::string& where) {
  if (!object.is_object() || !object.contains(key))
    throw std::runtime_error(where + ": missing key '" + key + "'");
  return object.at(key);
}

double number(const json& value, const std::string& where) {
  if (!value.is_number()) throw std::runtime_error(where + ": not a number");
  return value.get<double>();
}

uint32_t word(const json& value, const std::string& where) {
  if (!value.is_number_integer() || value.get<int64_t>() < 0 ||
      value.get<int64_t>() > 0xFFFFFFFFll)
    throw std::runtime_error(where + ": not a 32-bit unsigned integer");
  return uint32_t(value.get<int64_t>());
}

void fill_words(const json& list, uint32_t* out, size_t size,
                const std::string& where) {
  if (!list.is_array() || list.size() > size)
    throw std::runtime_error(where + ": expected a list of at most " +
                             std::to_string(size) + " integers");
  for (size_t i = 0; i < list.size(); i++)
    out[i] = word(list[i], where + "[" + std::to_string(i) + "]");
}

std::vector<std::vector<double>> matrix(const json& value,
                                        const std::string& where) {
  if (!value.is_array() || value.size() > size_t(kRows))
    throw std::runtime_error(where + ": expected at most " +
                             std::to_string(kRows) + " rows");
  std::vector<std::vector<double>> out;
  for (size_t r = 0; r < value.size(); r++) {
    std::string row_where = where + "[" + std::to_string(r) + "]";
    if (!value[r].is_array())
      throw std::runtime_error(row_where + ": expected a list");
    std::vector<double> row;
    for (size_t c = 0; c < value[r].size(); c++)
      row.push_back(number(value[r][c], row_where));
    out.push_back(row);
  }
  return out;
}

ReferenceTile reference_tile(const json& value, const std::string& where) {
  ReferenceTile tile;
  if (value.is_null()) return tile;
  tile.present = true;

  const json& columns = need(value, "columns", where);
  if (!columns.is_array() || columns.size() > size_t(kColumnSlots))
    throw std::runtime_error(where + ".columns: expected at most 32 entries");
  for (size_t c = 0; c < columns.size(); c++)
    tile.columns.push_back(word(columns[c], where + ".columns") & 0x3F);

  uint32_t map[kMapKeys] = {};
  fill_words(need(value, "row_mode", where), tile.row_mode, kRows,
             where + ".row_mode");
  fill_words(need(value, "inputs", where), tile.input, kInputs,
             where + ".inputs");
  fill_words(need(value, "map", where), map, kMapKeys, where + ".map");
  for (int k = 0; k < kMapKeys; k++) tile.map[k] = map[k] & 31;
  tile.export_row = word(need(value, "export", where), where + ".export") & 31;

  const json& groups = need(value, "groups", where);
  if (!groups.is_array() || groups.size() > size_t(kGroups))
    throw std::runtime_error(where + ".groups: expected at most 4 groups");
  for (size_t g = 0; g < groups.size(); g++) {
    std::string group_where = where + ".groups[" + std::to_string(g) + "]";
    tile.group_config[g] =
        word(need(groups[g], "config", group_where), group_where);
    tile.current_threshold[g] =
        number(need(groups[g], "current_threshold", group_where), group_where);
    tile.voltage_threshold[g] =
        number(need(groups[g], "voltage_threshold", group_where), group_where);
  }

  const json& initial = need(value, "initial", where);
  if (!initial.is_array() || initial.size() > size_t(kRows))
    throw std::runtime_error(where + ".initial: expected at most " +
                             std::to_string(kRows) + " values");
  for (size_t r = 0; r < initial.size(); r++)
    tile.initial[r] = number(initial[r], where + ".initial");

  const json& topologies = need(value, "topologies", where);
  if (!topologies.is_array())
    throw std::runtime_error(where + ".topologies: expected a list");
  for (size_t i = 0; i < topologies.size(); i++) {
    const json& item = topologies[i];
    std::string item_where = where + ".topologies[" + std::to_string(i) + "]";
    ReferenceTopology topology;
    topology.index = int(word(need(item, "index", item_where), item_where));
    if (topology.index > 31)
      throw std::runtime_error(item_where + ": index above 31");
    bool has_a = item.contains("a");
    bool has_minus = item.contains("a_minus_i");
    if (has_a == has_minus)
      throw std::runtime_error(item_where +
                               ": needs exactly one of 'a' and 'a_minus_i'");
    topology.minus_identity = has_minus;
    topology.a = matrix(item.at(has_minus ? "a_minus_i" : "a"), item_where);
    topology.b = matrix(need(item, "b", item_where), item_where + ".b");
    tile.topologies.push_back(topology);
  }
  return tile;
}

PwmLeg pwm_leg(const json& value, const std::string& where) {
  PwmLeg leg;
  leg.leg = int(word(need(value, "leg", where), where + ".leg"));
  leg.period = number(need(value, "period", where), where + ".period");
  leg.phase = value.contains("phase") ? number(value["phase"], where) : 0.0;
  leg.dead_time =
      value.contains("dead_time") ? number(value["dead_time"], where) : 0.0;
  if (value.contains("lower_gate")) {
    if (!value["lower_gate"].is_boolean())
      throw std::runtime_error(where + ".lower_gate: not a boolean");
    leg.lower_gate = value["lower_gate"].get<bool>();
  }
  if (leg.leg >= kLegs || leg.period <= 0)
    throw std::runtime_error(where + ": leg or period out of range");
  if (value.contains("sine")) {
    const json& sine = value["sine"];
    leg.sine = true;
    leg.amplitude = number(need(sine, "amplitude", where), where + ".sine");
    leg.frequency = number(need(sine, "frequency", where), where + ".sine");
    leg.angle = sine.contains("angle") ? number(sine["angle"], where) : 0.0;
    leg.offset = sine.contains("offset") ? number(sine["offset"], where) : 0.5;
  } else {
    leg.duty = number(need(value, "duty", where), where + ".duty");
  }
  return leg;
}

}  // namespace

CaseFile load_case(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot open case file " + path);
  json root;
  try {
    root = json::parse(in);
  } catch (const json::parse_error& error) {
    throw std::runtime_error(path + ": " + error.what());
  }

  CaseFile out;
  out.path = path;
  out.name = need(root, "name", path).get<std::string>();
  std::string image = need(root, "image", path).get<std::string>();
  size_t slash = path.find_last_of('/');
  std::string folder = slash == std::string::npos ? "" : path.substr(0, slash + 1);
  out.image = (!image.empty() && image[0] == '/') ? image : folder + image;
  out.steps = need(root, "steps", path).get<int64_t>();

  const json& pwm = need(root, "pwm", path);
  if (!pwm.is_array()) throw std::runtime_error(path + ".pwm: expected a list");
  for (size_t i = 0; i < pwm.size(); i++)
    out.pwm.push_back(pwm_leg(pwm[i], path + ".pwm[" + std::to_string(i) + "]"));

  if (root.contains("events")) {
    const json& events = root["events"];
    for (size_t i = 0; i < events.size(); i++) {
      std::string where = path + ".events[" + std::to_string(i) + "]";
      CaseEvent event;
      event.step = need(events[i], "step", where).get<int64_t>();
      const json& writes = need(events[i], "writes", where);
      for (size_t w = 0; w < writes.size(); w++) {
        bool empty;
        ImageLine line = parse_image_line(writes[w].get<std::string>(), where,
                                          int(w + 1), &empty);
        if (!empty) event.writes.push_back(line);
      }
      out.events.push_back(event);
    }
  }

  const json& full_scale = need(root, "full_scale", path);
  if (!full_scale.is_array() || full_scale.size() != size_t(kTiles))
    throw std::runtime_error(path + ".full_scale: expected one list per tile");
  for (int t = 0; t < kTiles; t++) {
    const json& rows = full_scale[size_t(t)];
    if (rows.is_null()) continue;
    if (!rows.is_array() || rows.size() > size_t(kRows))
      throw std::runtime_error(path + ".full_scale: at most " +
                               std::to_string(kRows) + " rows per tile");
    for (size_t r = 0; r < rows.size(); r++)
      out.full_scale[t][r] = rows[r].is_null() ? 0.0 : number(rows[r], path);
  }

  const json& reference = need(root, "reference", path);
  if (!reference.is_array() || reference.size() != size_t(kTiles))
    throw std::runtime_error(path + ".reference: expected one entry per tile");
  for (int t = 0; t < kTiles; t++)
    out.reference[size_t(t)] = reference_tile(
        reference[size_t(t)], path + ".reference[" + std::to_string(t) + "]");
  return out;
}

}  // namespace lunette
